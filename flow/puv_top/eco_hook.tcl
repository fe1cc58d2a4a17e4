# The top's additions to the ECO (flow/lib/eco.tcl sources ECO_ROUTE_TCL before its repairs):
# the top's routing layers, repeaters on its long nets (flow/puv_top/long_nets.tcl), and the
# clocks of the registers that drive the quadrants' inputs (flow/puv_top/macro_port_clocks.tcl),
# buffers behind weak drivers on near-critical paths (flow/puv_top/weak_drivers.tcl)
# and useful skew at the last setup misses (flow/puv_top/useful_skew.tcl); in the rounds that
# ECO_INPUT_ROUNDS lists, repeaters on slow quadrant inputs (flow/puv_top/quadrant_inputs.tcl),
# and from round ECO_OUTPUT_HOLD_FROM on, a hold margin at the functional outputs
# (flow/puv_top/output_hold.tcl). ECO_ROUND is the round's number.
source $::env(PUV_ROOT)/flow/puv_top/route_layers.tcl
source $::env(PUV_ROOT)/flow/puv_top/long_nets.tcl
source $::env(PUV_ROOT)/flow/puv_top/macro_port_clocks.tcl
source $::env(PUV_ROOT)/flow/puv_top/useful_skew.tcl
source $::env(PUV_ROOT)/flow/puv_top/weak_drivers.tcl
# A driver that can't grow, at over 0.6 ns of slew on a path within 0.1 ns of setup, first gets
# a buffer at its output, on sign-off's extraction (flow/puv_top/weak_drivers.tcl)
set weak [buffer_weak_drivers 0.1 0.6 sg13g2_buf_8]
utl::info FLW 99 "ECO: $weak drivers that can't grow on paths within 0.1 ns of setup buffered at their outputs."
# Later clocks at the registers that capture the last setup misses, where their hold and the
# paths that they launch allow it, ahead of the repeaters, which
# the round after eco8 showed slower on those paths (runs/closure.rst, "Sixth closure pass")
# A clock gate whose registers capture setup misses first moves its whole branch later, which
# keeps the holds between the branch's own registers (flow/puv_top/useful_skew.tcl)
skew_late_gates 0.05 0.08
skew_late_captures 0.05 0.1
# Repeaters every 500 um on nets with a load over 600 um from the driver. A fourth round at
# 300 and 400 um was tried (runs/closure.rst, "Fifth closure pass"). Nets on paths that miss
# setup count too (runs/closure.rst, "Sixth closure pass").
repeat_long_nets 500 600 sg13g2_buf_8 1
pad_quadrant_input_registers core_clk 0.4 0.15
# The first four rounds settle the long nets and the port registers; the views hide the slew at
# quadrant inputs (a reset recovery miss of -0.079 ns in the flat netlist of eco4), and a round
# with these repeaters from eco4 cured it, with a plain round after it to mend the hold that it
# cost (runs/closure.rst, "Seventh closure pass").
source $::env(PUV_ROOT)/flow/puv_top/quadrant_inputs.tcl
source $::env(PUV_ROOT)/flow/puv_top/output_hold.tcl
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 0}]
if {[info exists ::env(ECO_INPUT_ROUNDS)] && $round in $::env(ECO_INPUT_ROUNDS)} {
  repeat_quadrant_inputs 1.0 500 sg13g2_buf_8
}
if {[info exists ::env(ECO_OUTPUT_HOLD_FROM)] && $::env(ECO_OUTPUT_HOLD_FROM) ne "" && $round >= $::env(ECO_OUTPUT_HOLD_FROM)} {
  set padded [pad_output_hold {veto_valid veto_word*} $::env(ECO_OUTPUT_HOLD_MARGIN) sg13g2_dlygate4sd1_1]
  utl::info FLW 82 "ECO: $padded functional outputs under $::env(ECO_OUTPUT_HOLD_MARGIN) ns of hold at fast given a delay cell."
}

