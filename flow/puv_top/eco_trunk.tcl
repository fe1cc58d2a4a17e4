# The quadrants' clock trunk balanced to the top's mean on sign-off's extraction: one step on
# the routed database after the top's ECO rounds
#
# The tree step (flow/puv_top/clock.tcl) pads each quadrant's clock pin until the pin's
# arrival plus the latency that the quadrant's view gives meets the top's registers' mean, on
# placement's estimates. Routing and the ECO rounds then move the top's clock (gated branches,
# useful skew, hold buffers), and the view's latency is not the quadrant's own at the slew that
# the trunk gives, so the trunk is balanced again here, on the routed layout.
#
# Each quadrant's offset comes from the flat netlist of the last layout with both levels'
# sign-off extraction (ECO_OFFSETS: instance and its registers' mean minus the top's, ns). A
# quadrant that is early gets stages in front of its clock pin, each measured as it is added
# (placement's estimate of the change in the pin's arrival at slow), until the offset is met
# within half the tolerance or the stages run out; a late one loses the padding buffers in
# front of its pin. Only the new cells move, only the changed nets are routed again, and the
# ECO rounds that follow repair the boundary paths that the shift moves.
#
# openroad -exit flow/puv_top/eco_trunk.tcl, with ECO_DB (the last layout's routed database),
# ECO_SDC_IN (its constraints, which this round does not change), ECO_SDC (the flow's SDC, for
# the estimate), ECO_LIBS_slow, ECO_OFFSETS, ECO_TOLERANCE (ns), ECO_ROUND (this variant's
# number, in the cells' names), ECO_OUT (the new variant's results folder), FILL_CELLS and the
# flow's routing settings.

define_corners slow
foreach lib $::env(ECO_LIBS_slow) { read_liberty -corner slow $lib }
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(PUV_ROOT)/flow/lib/clock_procs.tcl
source $::env(PUV_ROOT)/flow/lib/layer_rc.tcl
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
estimate_parasitics -placement
set tolerance $::env(ECO_TOLERANCE)
set round $::env(ECO_ROUND)

set offsets {}
set file [open $::env(ECO_OFFSETS)]
foreach line [split [read $file] "\n"] {
  if {[string trim $line] eq ""} continue
  if {![regexp {^(\S+) (-?[0-9.]+)$} $line -> inst offset]} { utl::error FLW 110 "Trunk: unparsed offset line '$line'." }
  dict set offsets $inst $offset
}
close $file
set quadrants {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "puv_quadrant"} { lappend quadrants [$inst getName] }
}
if {[lsort $quadrants] ne [lsort [dict keys $offsets]]} {
  utl::error FLW 111 "Trunk: offsets for [lsort [dict keys $offsets]], quadrants [lsort $quadrants]."
}

proc pin_arrival {pin} {
  sta::worst_slack_cmd max
  return [get_property [get_pins $pin] arrival_max_rise]
}

set ::masters_before {}
foreach inst [$block getInsts] { dict set ::masters_before [$inst getName] [[$inst getMaster] getName] }
set changed {}
set report {}
# The last stage drives the quadrant's clock pin, so only the large sizes keep its slew with
# the other pins'.
set sizes {sg13g2_buf_16 sg13g2_buf_8}
foreach name [lsort $quadrants] {
  set offset [dict get $offsets $name]
  set need [expr {-$offset}]
  set inst [$block findInst $name]
  set iterm [$inst findITerm core_clk]
  set pin $name/core_clk
  set start [pin_arrival $pin]
  set stages 0
  set removed 0
  if {$need > $tolerance / 2.0} {
    # stages of sg13g2_buf_8 while over three quarters of a stage remain, then the size whose
    # own delay comes nearest the rest
    set box [$iterm getBBox]
    set x [expr {[$box xMin] / double($dbu)}]
    set y [expr {[$box yMax] / double($dbu) + 4.0}]
    while {$stages < 12} {
      set rest [expr {$need - ([pin_arrival $pin] - $start)}]
      if {$rest <= $tolerance / 2.0} break
      set net [$iterm getNet]
      dict set changed [$net getName] 1
      set cell trunk_pad_${round}_[string map {. _} $name]_$stages
      set output [branch_buffer sg13g2_buf_8 $net $x $y $cell]
      $iterm disconnect
      $iterm connect $output
      dict set changed [$output getName] 1
      incr stages
      estimate_parasitics -placement
      set after [expr {$need - ([pin_arrival $pin] - $start)}]
      if {$after > 0.09} continue
      # the last stage: the size that leaves the least
      set best [list [expr {abs($after)}] sg13g2_buf_8]
      foreach size $sizes {
        if {$size eq "sg13g2_buf_8"} continue
        replace_cell $cell [lindex [get_lib_cells */$size] 0]
        estimate_parasitics -placement
        set left [expr {abs($need - ([pin_arrival $pin] - $start))}]
        if {$left < [lindex $best 0]} { set best [list $left $size] }
      }
      replace_cell $cell [lindex [get_lib_cells */[lindex $best 1]] 0]
      estimate_parasitics -placement
      # a stage that leaves more than it meets comes out again
      if {[lindex $best 0] > $rest} {
        set stage [$block findInst $cell]
        set input [[$stage findITerm A] getNet]
        $iterm disconnect
        $iterm connect $input
        odb::dbInst_destroy $stage
        dict unset changed [$output getName]
        odb::dbNet_destroy $output
        incr stages -1
        estimate_parasitics -placement
      }
      break
    }
  } elseif {$need < -$tolerance / 2.0} {
    # padding buffers in front of the pin come out while that leaves the pin nearer the mean
    while 1 {
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} break
      set stage [$driver getInst]
      if {![regexp {^(quadrant_clock_|trunk_pad_)} [$stage getName]]} break
      if {[llength [[$iterm getNet] getITerms]] != 2} break
      set rest [expr {$need - ([pin_arrival $pin] - $start)}]
      set output [$iterm getNet]
      set input [[$stage findITerm A] getNet]
      $iterm disconnect
      $iterm connect $input
      estimate_parasitics -placement
      set left [expr {$need - ([pin_arrival $pin] - $start)}]
      if {abs($left) >= abs($rest)} {
        $iterm disconnect
        $iterm connect $output
        estimate_parasitics -placement
        break
      }
      dict set changed [$input getName] 1
      dict unset changed [$output getName]
      odb::dbInst_destroy $stage
      odb::dbNet_destroy $output
      incr removed
      estimate_parasitics -placement
    }
  }
  set moved [expr {[pin_arrival $pin] - $start}]
  set line [format "%-8s offset %+.3f ns, %d stages added, %d removed, pin %+.3f ns (estimate), offset after %+.3f ns" \
    $name $offset $stages $removed $moved [expr {$offset + $moved}]]
  lappend report $line
  utl::info FLW 112 "Trunk: $line."
}
# supplies first: global_connect skips a cell marked do-not-touch
global_connect
foreach inst [$block getInsts] {
  if {[string match trunk_pad_* [$inst getName]]} { $inst setDoNotTouch 1 }
}

# Only the new cells move: every other placed cell is held.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $::masters_before $name]} continue
  if {[dict get $::masters_before $name] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
estimate_parasitics -placement
foreach name [lsort $quadrants] {
  utl::info FLW 113 [format "Trunk: %s/core_clk after legalising %.3f ns at slow (estimate)." $name [pin_arrival $name/core_clk]]
}

# The changed nets lose their wires and are routed again; every other net keeps its wires.
set rerouted 0
foreach net_name [dict keys $changed] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  incr rerouted
}
utl::info FLW 114 "Trunk: $rerouted clock nets routed again."
source $::env(PUV_ROOT)/flow/puv_top/route_layers.tcl
global_route -congestion_iterations 30 -verbose
detailed_route -droute_end_iter 64 -verbose 1
set pass 0
while {[check_antennas] && $pass < 4} {
  repair_antennas
  detailed_route -droute_end_iter 64 -verbose 1
  incr pass
}
if {[check_antennas]} { utl::warn FLW 115 "Trunk: antenna violations remain after $pass repairs." }

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
file mkdir $::env(ECO_OUT)
set file [open $::env(ECO_OUT)/trunk.txt w]
puts $file "quadrant clock pins against the top's registers' mean, from the flat netlist of [file tail [file dirname $::env(ECO_DB)]] (tolerance $tolerance ns)"
foreach line $report { puts $file $line }
close $file
write_db $::env(ECO_OUT)/6_1_fill.odb
file copy -force $::env(ECO_SDC_IN) $::env(ECO_OUT)/6_1_fill.sdc
