# Timing and area of a block after the clock tree, at the slow and fast corners, in one mode
#
# Needs REPORT_DB, REPORT_SDC, REPORT_SLOW_LIBS, REPORT_FAST_LIBS and REPORT_OUT. REPORT_SPEF
# names extracted parasitics; without it they are estimated from placement.

define_corners slow fast
foreach lib $::env(REPORT_SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(REPORT_FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
  read_spef -corner slow $::env(REPORT_SPEF)
  read_spef -corner fast $::env(REPORT_SPEF)
} else {
  estimate_parasitics -placement
}

# cells without fill, over the core outside the macros and their halos
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + ([$master getWidth] / double($dbu) + 20) * ([$master getHeight] / double($dbu) + 20)}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

set report [open $::env(REPORT_OUT) w]
puts $report "design [current_design]"
puts $report "sdc $::env(REPORT_SDC)"
puts $report [format "setup_wns_slow_ns %.3f" [sta::worst_slack -corner slow -max]]
puts $report [format "setup_tns_slow_ns %.3f" [sta::total_negative_slack -corner slow -max]]
puts $report [format "hold_wns_slow_ns %.3f" [sta::worst_slack -corner slow -min]]
puts $report [format "hold_wns_fast_ns %.3f" [sta::worst_slack -corner fast -min]]
puts $report [format "hold_tns_fast_ns %.3f" [sta::total_negative_slack -corner fast -min]]
puts $report [format "cell_area_um2 %.0f" $cell_area]
puts $report [format "utilization_pct %.1f" [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]

# clock: the registers' mean arrival, and the port registers' spread about it
source $::env(PUV_ROOT)/flow/lib/clock_procs.tcl
set means [lindex [::clock_arrival::measure core_clk] 2]
set pins {}
dict for {net registers} [port_registers $::env(REPORT_PORT_SKIP)] {
  foreach name [dict keys $registers] { lappend pins $name/CLK }
}
foreach corner {slow fast} {
  set mean [expr {1e9 * [dict get $means $corner]}]
  set low 1e9
  set high -1e9
  foreach pin $pins {
    set time [dict get [mean_arrival [list $pin]] $corner]
    set low [expr {min($low, $time - $mean)}]
    set high [expr {max($high, $time - $mean)}]
  }
  puts $report [format "clock_mean_%s_ns %.3f" $corner $mean]
  puts $report [format "port_registers_%s_ns %.3f %.3f (%d registers, from the mean)" $corner $low $high [llength $pins]]
}

# failing endpoints by the registers or ports they start and end at
foreach {side corner} {max slow min fast} {
  set groups {}
  foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
    set ends {}
    foreach point [list [get_property $path startpoint] [get_property $path endpoint]] {
      lappend ends [regsub -all {\[[0-9]+\]} [lindex [split [get_full_name $point] /] 0] {[*]}]
    }
    set key [join $ends " -> "]
    set slack [get_property $path slack]
    if {[dict exists $groups $key]} {
      lassign [dict get $groups $key] count worst
      dict set groups $key [list [incr count] [expr {min($worst, $slack)}]]
    } else {
      dict set groups $key [list 1 $slack]
    }
  }
  puts $report "\n$side $corner: failing endpoints    worst ns   from -> to"
  foreach {key value} [lrange [lsort -stride 2 -index {1 1} -real $groups] 0 59] {
    puts $report [format "%17d %11.3f   %s" {*}$value $key]
  }
}
puts $report ""
close $report

report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {fanout cap slew} -digits 3 >> $::env(REPORT_OUT)
report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {fanout cap slew} -digits 3 >> $::env(REPORT_OUT)
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(REPORT_OUT)
