# The top's additions to the ECO (flow/lib/eco.tcl sources ECO_ROUTE_TCL before its repairs):
# the top's routing layers, then repeaters on its long nets (flow/puv_top/long_nets.tcl)
source $::env(PUV_ROOT)/flow/puv_top/route_layers.tcl
source $::env(PUV_ROOT)/flow/puv_top/long_nets.tcl
repeat_long_nets 500 600 sg13g2_buf_8
