# The top's additions to the ECO (flow/lib/eco.tcl sources ECO_ROUTE_TCL before its repairs):
# the top's routing layers, repeaters on its long nets (flow/puv_top/long_nets.tcl), and the
# clocks of the registers that drive the quadrants' inputs (flow/puv_top/macro_port_clocks.tcl),
# and useful skew at the last setup misses (flow/puv_top/useful_skew.tcl)
source $::env(PUV_ROOT)/flow/puv_top/route_layers.tcl
source $::env(PUV_ROOT)/flow/puv_top/long_nets.tcl
source $::env(PUV_ROOT)/flow/puv_top/macro_port_clocks.tcl
source $::env(PUV_ROOT)/flow/puv_top/useful_skew.tcl
# Later clocks at the registers that capture the last setup misses, where their hold and the
# paths that they launch allow it, ahead of the repeaters, which
# the round after eco8 showed slower on those paths (runs/closure.rst, "Sixth closure pass")
skew_late_captures 0.05 0.1
# Repeaters every 500 um on nets with a load over 600 um from the driver. A fourth round at
# 300 and 400 um was tried (runs/closure.rst, "Fifth closure pass"). Nets on paths that miss
# setup count too (runs/closure.rst, "Sixth closure pass").
repeat_long_nets 500 600 sg13g2_buf_8 1
pad_quadrant_input_registers core_clk 0.4 0.15
