# Placed timing of a block at the slow corner, in one mode
#
# Needs REPORT_DB, REPORT_SDC, REPORT_LIBS and REPORT_OUT.

define_corners slow
foreach lib $::env(REPORT_LIBS) { read_liberty -corner slow $lib }
read_db $::env(REPORT_DB)
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report [open $::env(REPORT_OUT) w]
puts $report "design [current_design]"
puts $report "sdc $::env(REPORT_SDC)"
puts $report [format "setup_wns_ns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "setup_tns_ns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

# failing endpoints by the registers or ports they start and end at
set groups {}
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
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
puts $report "\nfailing endpoints    worst ns   from -> to"
foreach {key value} [lsort -stride 2 -index {1 1} -real $groups] {
  puts $report [format "%17d %11.3f   %s" {*}$value $key]
}
puts $report ""
close $report

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -fields {fanout cap slew} -digits 3 >> $::env(REPORT_OUT)
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(REPORT_OUT)
