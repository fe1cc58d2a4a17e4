# Buffers behind weak drivers on the top's near-critical paths, in the ECO (flow/puv_top/eco_hook.tcl)
#
# On the mended RTL's round 2 (eco2, sign-off's extraction) the worst setup paths, from
# u_xing_seq.ref_select to rd_xing, ran through an sg13g2_o21ai_1 (the report mux) into 115 fF
# of wire: 1.73 ns of slew and 1.34 ns of delay, and 0.55 ns more in the repeater that it drives.
# The family has no larger size, and the ECO's buffer behind such a driver (buffer_stuck_drivers
# in flow/lib/eco.tcl) acts only where the path still misses on the round's own estimate after
# sizing, which read +0.014 ns on that path while sign-off's extraction of the routed result
# read -0.344 ns. So here, before the repairs and on sign-off's extraction, a driver on a path
# within margin (ns) of setup whose output slew is over slew (ns) and whose family has no larger
# size gets a cell at its output pin, which then drives the net. Sequential cells, blocks, buffers,
# delay cells and clock nets are left. The new short net has no extraction in this session.
proc ::buffer_weak_drivers {margin slew cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # driver pins first: the path objects do not outlive an edit of the netlist
  set drivers {}
  foreach end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 2000 -endpoint_path_count 1] {
    foreach pin [lrange [[$end path] pins] 1 end] {
      set name [get_full_name $pin]
      if {[get_property $pin direction] ne "output"} {
        if {[regexp {/(CLK|GATE|GATE_N)$} $name]} break
        continue
      }
      if {[get_property $pin slew_max] > $slew} { dict set drivers $name 1 }
    }
  }
  set buffered 0
  foreach name [dict keys $drivers] {
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL"} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "" || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock] || [$master isSequential] || [$inst isDoNotTouch]} continue
    if {[regexp {^sg13g2_(buf|dlygate\w*|slgcp|inv)_} $master_name]} continue
    if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master_name -> family size]} continue
    set larger 0
    foreach lib_cell [get_lib_cells -quiet */${family}_*] {
      if {[regexp "^${family}_(\[0-9\]+)\$" [get_name $lib_cell] -> other] && $other > $size} { set larger 1 }
    }
    if {$larger} continue
    set net [$iterm getNet]
    if {[$net isDoNotTouch] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set before_slew [get_property $pin slew_max]
    set before_slack [get_property $pin slack_max]
    # The cell drives the old net, which keeps its wires' extraction as far as the session
    # keeps it, and the driver gets a new net to the cell's input, next to it.
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set index 0
    while {[$block findInst eco_weak_$index] ne "NULL"} { incr index }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] eco_weak_$index]
    set short [odb::dbNet_create $block eco_weak_net_$index]
    $iterm disconnect
    $iterm connect $short
    [$buffer findITerm A] connect $short
    [$buffer findITerm X] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    utl::info FLW 98 [format "ECO: %s (%s) at %.3f ns of slew, path slack %.3f ns: %s at its output." \
      $name $master_name $before_slew $before_slack $cell]
    incr buffered
  }
  return $buffered
}
