# The top's additions to the ECO (flow/lib/eco.tcl sources ECO_ROUTE_TCL before its repairs):
# the top's routing layers, repeaters on its long nets (flow/puv_top/long_nets.tcl), and the
# clocks of the registers that drive the quadrants' inputs (flow/puv_top/macro_port_clocks.tcl)
source $::env(PUV_ROOT)/flow/puv_top/route_layers.tcl
source $::env(PUV_ROOT)/flow/puv_top/long_nets.tcl
source $::env(PUV_ROOT)/flow/puv_top/macro_port_clocks.tcl
# Repeaters every 500 um on nets with a load over 600 um from the driver. A fourth round at
# 300 and 400 um was tried (runs/closure.rst, "Fifth closure pass").
repeat_long_nets 500 600 sg13g2_buf_8
pad_quadrant_input_registers core_clk 0.4 0.15
