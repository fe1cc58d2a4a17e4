# Registers that drive a quadrant's input pins, held near the mean clock arrival in the ECO
# (flow/puv_top/eco_hook.tcl)
#
# Sign-off holds the registers on port paths within 0.5 ns of the registers' mean arrival, and
# it counts the quadrants' pins with the top's ports: on the second top of flow 024f7cc,
# u_mbist_ctrl.mbist_bg[1], which drives the quadrants' mbist_bg[1] pins, sat 0.608 ns before
# the mean (4.301 against 4.909 ns at slow). The ECO's own port search (flow/lib/port_clocks.tcl)
# starts from the top's ports alone. Here each register whose output reaches a quadrant input
# through buffers only, and which sits more than limit (ns) before the mean, gets buffers in
# front of its clock pin (pad_port_clock of port_clocks.tcl) until it is at most aim (ns) before.
# A late one is only reported: taking its clock from an earlier net can load a clock gate's
# output, which slowed the gate's other registers on the first top of this pass.
proc ::quadrant_input_registers {{depth 6}} {
  set block [ord::get_db_block]
  set found {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
      set net [$iterm getNet]
      for {set level 0} {$level <= $depth} {incr level} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set source [$driver getInst]
        set master [$source getMaster]
        if {[$master isSequential] && ![$master isBlock]} {
          dict set found [$source getName] 1
          break
        }
        if {![regexp {^sg13g2_(buf|dlygate\w*)_} [$master getName]]} break
        set net [[$source findITerm A] getNet]
        if {$net eq "NULL"} break
      }
    }
  }
  return [dict keys $found]
}

proc ::pad_quadrant_input_registers {clock limit aim} {
  set mean [expr {1e9 * [dict get [lindex [::clock_arrival::measure $clock] 2] slow]}]
  set padded 0
  set early 0
  set late 0
  foreach name [::quadrant_input_registers] {
    set arrival [mean_arrival [list $name/CLK] $clock]
    if {![dict exists $arrival slow]} continue
    set offset [expr {[dict get $arrival slow] - $mean}]
    if {$offset > $limit} {
      utl::warn FLW 70 [format "ECO: %s, which drives a quadrant input, is clocked %.3f ns after the mean; left as it is." $name $offset]
      incr late
    }
    if {$offset >= -$limit} continue
    incr padded [pad_port_clock $name $clock $mean $aim]
    incr early
  }
  utl::info FLW 69 [format "ECO: registers driving quadrant inputs, mean %.3f ns at slow: %d early by over %.2f ns padded with %d buffers, %d late." \
    $mean $early $limit $padded $late]
  return $padded
}
