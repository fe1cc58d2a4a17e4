# puv_quadrant settings from the clock tree on, over the placement settings

include $(PUV_ROOT)/flow/puv_quadrant/config.mk

# clock tree
# Buffers every 200 um in place of 100 took the registers' latency from 2.17 to 1.81 ns at the
# slow corner, with the same fanout limit at the leaves.
export CTS_BUF_DISTANCE = 200
export PRE_CTS_TCL = $(PUV_ROOT)/flow/lib/early_clock.tcl
export EARLY_CLOCK_PORT = core_clk
export EARLY_CLOCK_MASTERS = $(SRAM)

# Repair after the tree and at global route aims 0.2 ns past zero: the routed, extracted block
# read about 0.5 ns worse than the global route's estimate.
export SETUP_SLACK_MARGIN = 0.2

# routing
export PRE_GLOBAL_ROUTE_TCL = $(PUV_ROOT)/flow/puv_quadrant/route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PUV_ROOT)/flow/lib/antennas.tcl
# Diodes from global route alone left 31 nets over the ratio in the routed quadrant, so the
# router repairs the rest, and fill cells (no decap cells on this kit) go in after it.
export SKIP_ANTENNA_REPAIR_POST_DRT = 0
export FILL_CELLS = sg13g2_fill_2 sg13g2_fill_1
