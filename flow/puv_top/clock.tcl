# After the clock tree: quadrant clock pins against the top's registers, port budgets against the
# built tree, repair at both corners

source $::env(PUV_ROOT)/flow/lib/clock_procs.tcl
source $::env(PUV_ROOT)/flow/lib/rebuffer_chains.tcl
source $::env(PUV_ROOT)/flow/lib/trunk.tcl

# The flow reads the SDC before the tree, when at_mean_arrival can only name the clock. We read
# it again now, so that every port budget counts from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(PUV_SDC)
estimate_parasitics -placement
set block [ord::get_db_block]

# The tree builder's delay chains above the gates, rebuilt from small buffers
rebuild_delay_chains sg13g2_buf_2 0.03
# Fanout, long leaves and slew first, then every balancing step on the tree as it will stay.
# Sized after the balancing (the order until flow 476f02d), the clock buffers moved the
# registers' mean from 6.16 to 5.20 ns at slow, routed, while the quadrants' trunk, the trimmed
# delay chains and the separate tree of the root's registers kept their delays: 49 of 55 port
# registers ended over sign-off's 0.5 ns from the mean (0.800 ns), and the root's registers,
# 1.45 ns after u_xing_seq's gated branch, left hold at -0.299 ns at slow.
split_clock_fanout 8
estimate_parasitics -placement
split_long_clock_nets 400 sg13g2_buf_4
# 0.17 ns at slow, with placement's estimate, for sign-off's 150 ps at typ on the routed tree
estimate_parasitics -placement
size_clock_slews 0.17 3
estimate_parasitics -placement
trim_late_chains core_clk 0.1

# quadrant clock pins
# A quadrant's registers see its clock pin plus the latency that its view gives, and that sum
# should meet the top's own registers. The tree builder balances the pins by the views' clock
# tree paths; a pin that still comes early gets buffers in front of it.
set file [open $::env(PUV_QUADRANT_VIEWS)/puv_quadrant_slow.latency]
set quadrant_latency [lindex [read $file] 1]
close $file
proc quadrant_offsets {latency} {
  set block [ord::get_db_block]
  set top [expr {1e9 * [dict get [lindex [::clock_arrival::measure core_clk] 2] slow]}]
  set offsets {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "puv_quadrant"} continue
    set pin [$inst getName]/core_clk
    dict set offsets $pin [expr {[dict get [mean_arrival [list $pin] core_clk] slow] + $latency - $top}]
  }
  return $offsets
}
# The pins come off the tree before it is built (clock_pre.tcl) and hang on a trunk of their own.
# The top's registers then see the tree's own latency, the quadrants' registers the trunk's plus
# their view's; the top's tree gets delay buffers at its root, shared by all its registers, until
# the two meet, and a quadrant that still comes early gets buffers in front of its pin.
set port_net [[$block findBTerm core_clk] getNet]
set iterms [lmap entry $::quadrant_clock_pins { [$block findInst [lindex $entry 0]] findITerm core_clk }]
quadrant_trunk $port_net $iterms sg13g2_buf_16 250 quadrant_trunk
estimate_parasitics -placement
set root_delays 0
while {$root_delays < 40} {
  set late -1e9
  dict for {pin offset} [quadrant_offsets $quadrant_latency] { set late [expr {max($late, $offset)}] }
  if {$late < 0.08} break
  delay_loads $port_net sg13g2_buf_4 core_clk_root_delay_$root_delays * quadrant_trunk*
  incr root_delays
  estimate_parasitics -placement
}
utl::info FLW 31 "Delay at the root of the top's tree: $root_delays sg13g2_buf_4."
# A stage of sg13g2_buf_8 is about 0.12 ns at slow; the padding repeats on the new arrivals
# until each pin is within 0.06 ns of the mean, judged after legalising.
for {set pass 0} {$pass < 6} {incr pass} {
  set padded 0
  dict for {pin offset} [quadrant_offsets $quadrant_latency] {
    utl::info FLW 24 [format "Quadrant clock %s: registers %.3f ns from the top's mean at slow (pass %d)." $pin $offset $pass]
    if {$offset > -0.06} continue
    set count [expr {max(1, int(round(-$offset / 0.12)))}]
    set iterm [[$block findInst [lindex [split $pin /] 0]] findITerm core_clk]
    set net [$iterm getNet]
    set dbu [$block getDbUnitsPerMicron]
    set box [$iterm getBBox]
    set input $net
    for {set stage 0} {$stage < $count} {incr stage} {
      set input [branch_buffer sg13g2_buf_8 $input [expr {[$box xMin] / double($dbu)}] [expr {[$box yMax] / double($dbu) + 4.0}] \
        quadrant_clock_[string map {. _} [lindex [split $pin /] 0]]_${pass}_$stage]
    }
    $iterm disconnect
    $iterm connect $input
    incr padded $count
  }
  if {$padded == 0} break
  # legalised first: the stacked buffers spread out, and their wires count
  detailed_placement
  estimate_parasitics -placement
}
estimate_parasitics -placement
set file [open $::env(REPORTS_DIR)/quadrant_clock.txt w]
puts $file "quadrant clock pin, registers behind it against the top's mean at slow (ns), view latency $quadrant_latency"
dict for {pin offset} [quadrant_offsets $quadrant_latency] {
  puts $file [format "%-24s %7.3f" $pin $offset]
  utl::info FLW 25 [format "Quadrant clock %s after tuning: %.3f ns." $pin $offset]
}
close $file

# port registers to the mean arrival, and no clock net over the fanout limit
balance_port_registers core_clk $::env(PORT_REGISTER_SKIP) 0.12 sg13g2_buf_4
balance_port_registers reg_clk $::env(PORT_REGISTER_SKIP) 0.12 sg13g2_buf_4
# the balancing's own buffers, judged by the same limits
split_clock_fanout 8
estimate_parasitics -placement
size_clock_slews 0.17 3
estimate_parasitics -placement
set file [open $::env(REPORTS_DIR)/clock_balance.txt w]
puts $file [format "core_clk registers' mean at slow after balancing: %.3f ns" \
  [expr {1e9 * [dict get [lindex [::clock_arrival::measure core_clk] 2] slow]}]]
dict for {pin offset} [quadrant_offsets $quadrant_latency] { puts $file [format "%-24s %7.3f" $pin $offset] }
set mean [expr {1e9 * [dict get [lindex [::clock_arrival::measure core_clk] 2] slow]}]
dict for {net_name registers} [::port_registers $::env(PORT_REGISTER_SKIP)] {
  foreach name [dict keys $registers] {
    set arrival [mean_arrival [list $name/CLK] core_clk]
    if {![dict exists $arrival slow]} continue
    puts $file [format "%-60s %7.3f" $name [expr {[dict get $arrival slow] - $mean}]]
  }
}
close $file
global_connect
foreach inst [$block getInsts] {
  if {[regexp {^(quadrant_clock_|quadrant_trunk_|core_clk_root_delay_|port_clock_|clock_split_|clock_leaf_)} [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}

# repair at both corners, then again without the rebuffer chains that the first pass strung
estimate_parasitics -placement
repair_timing_helper
if {[remove_rebuffer_chains 4]} {
  estimate_parasitics -placement
  repair_timing_helper
  remove_rebuffer_chains 4
}
detailed_placement
utl::info FLW 12 "Placement violations [check_placement -verbose]."
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min

# supplies of the cells added since the grid
global_connect
