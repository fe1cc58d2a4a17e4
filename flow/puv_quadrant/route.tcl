# Before global routing: signal layers and capacity

# Every SRAM pin leaves its pin channel eastward on Metal3 or Metal5, and the histogram's
# registers take their inputs upright into the north rows. With the placement's shares (Metal2
# 0.65, Metal3 0.5) both places overflowed by one or two tracks a gcell. Region adjustments only
# take capacity away, so we lower the shares for the whole block.
source $::env(PUV_ROOT)/flow/lib/routing.tcl
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.3
