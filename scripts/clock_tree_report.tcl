# The top's clock tree after the tree stage, on placement estimates at slow: each quadrant's clock
# pin and its registers (pin plus the view's latency), the top's registers (min, 5th percentile,
# mean, 95th percentile, max), the clock buffers by cell, and the power report, with the flow's
# wire RC (flow/lib/layer_rc.tcl).
#
# openroad -exit scripts/clock_tree_report.tcl with DB (a 4_cts.odb of puv_top), SDC (its
# 4_cts.sdc) and VIEWS (the quadrant's views folder); make clock-tree-report runs it on the build.

define_corners slow
set platform /opt/orfs/flow/platforms/ihp-sg13g2
if {[info exists ::env(PLATFORM_DIR)]} { set platform $::env(PLATFORM_DIR) }
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $::env(VIEWS)/puv_quadrant_slow.lib
read_db $::env(DB)
# the flow's wire RC, scaled to sign-off's extraction as at every stage of the flow
set ::env(PLATFORM_DIR) $platform
source [file dirname [info script]]/../flow/lib/layer_rc.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
source /opt/signoff/sdc.tcl
source [file dirname [info script]]/../flow/lib/clock_procs.tcl
set file [open $::env(VIEWS)/puv_quadrant_slow.latency]
set latency [lindex [read $file] 1]
close $file
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [dict get [mean_arrival [list [$inst getName]/core_clk] core_clk] slow]
  puts [format "quadrant %s clock pin %.3f ns, registers %.3f ns" [$inst getName] $pin [expr {$pin + $latency}]]
}
# the registers as sign-off's budgets count them (clock gates and blocks left out)
set arrivals {}
dict for {pin corners} [lindex [::clock_arrival::measure core_clk] 1] {
  lappend arrivals [expr {1e9 * [dict get $corners slow]}]
}
set arrivals [lsort -real $arrivals]
set count [llength $arrivals]
if {$count == 0} { error "no core_clk register with a clock arrival" }
puts [format "top core_clk registers %d: min %.3f p5 %.3f mean %.3f p95 %.3f max %.3f ns" $count \
  [lindex $arrivals 0] [lindex $arrivals [expr {int($count * 0.05)}]] \
  [expr {[tcl::mathop::+ {*}$arrivals] / $count}] [lindex $arrivals [expr {int($count * 0.95)}]] [lindex $arrivals end]]
set cells {}
foreach inst [$block getInsts] {
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
  dict incr cells [[$inst getMaster] getName]
}
puts "clock buffers: $cells"
report_power
