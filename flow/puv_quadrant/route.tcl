# Before global routing: signal layers and capacity

# Every SRAM pin leaves its pin channel eastward on Metal3 or Metal5. With the placement's
# shares (Metal2 0.65, Metal3 0.5) the channels overflowed by one or two tracks a gcell and the
# histogram edge by more on Metal2, which pushed nets out over the macros. Region adjustments
# only take capacity away, so we lower the shares for the whole block.
source $::env(PUV_ROOT)/flow/lib/routing.tcl
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
