# Clock wire RC for the top's tree, as the router lays the tree at this level
#
# The platform estimates clock wires at 2.49 ohm and 0.145 fF per um, near Metal2. The routed
# top of flow 253782a carried 168 mm of clock wire: 21 mm on Metal2, 30 on Metal3, 26 on Metal4,
# 80 on Metal5 and 10 on TopMetal1 (read from its DEF), which by the platform's layer figures
# averages 1.02 ohm and 0.126 fF per um. With the platform's figure the placed tree read slow
# where its delay is wire: routed and extracted at slow, the registers' mean came 0.35 ns
# earlier than the tree stage's estimate (4.576 against 4.923 ns), while branches whose delay
# is mostly cells (the delay chain above u_veto_out's output gate) kept theirs, and ended 0.39
# to 0.57 ns after the mean (sign-off's limit for port registers is 0.5). The capacitance takes
# the corner's and placement's scale of flow/lib/layer_rc.tcl.
foreach corner [sta::scenes] {
  set factor [expr {[dict exists $::rc_scale $corner] ? [dict get $::rc_scale $corner] : 1.0}]
  set_wire_rc -clock -resistance 1.02e-3 -capacitance [expr {1.26e-4 * $factor * 1.11}] -corner $corner
}
utl::info FLW 67 "Clock wire RC for the tree: 1.02 ohm and 0.126 fF per um, scaled by corner."
