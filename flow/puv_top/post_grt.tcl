# After global routing and its repair: electrical repair of the repair's own cells, then the
# antenna diodes (flow/lib/antennas.tcl)
#
# The stock global-route step repairs slew and capacitance first and hold after it, so the hold
# delay cells that it adds drive nets that no electrical repair has judged. On the top of flow
# 476f02d, single delay cells in front of the register port's offsets drove the offsets of
# eight groups, and sign-off saw 2.821 ns of slew at their D pins (limit 2.507) and 27 pins over
# in all. Here the electrical repair runs once more on global route's parasitics; the nets it
# changes are routed again incrementally.
set res_aware {}
if {[info exists ::env(ENABLE_RESISTANCE_AWARE)] && $::env(ENABLE_RESISTANCE_AWARE)} { set res_aware -resistance_aware }
global_route -start_incremental
estimate_parasitics -global_routing
set before [llength [get_cells *]]
repair_design_helper
detailed_placement
global_route -end_incremental {*}$res_aware -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_electrical.rpt
estimate_parasitics -global_routing
utl::info FLW 66 "Electrical repair after global route's hold repair: [expr {[llength [get_cells *]] - $before}] cells added."
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min

source $::env(PUV_ROOT)/flow/lib/antennas.tcl
