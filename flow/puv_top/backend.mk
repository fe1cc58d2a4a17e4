# puv_top settings from the clock tree on, over the placement settings

include $(PUV_ROOT)/flow/puv_top/config.mk

# clock tree
# The quadrants' views carry their clock tree paths, by which the tree builder balances their
# clock pins against the top's registers.
export CTS_BUF_DISTANCE = 200
# The quadrants' clock pins leave the tree before it is built and get a trunk of their own after
# it (flow/lib/clock_procs.tcl, quadrant_trunk).
export PRE_CTS_TCL = $(PUV_ROOT)/flow/puv_top/clock_pre.tcl
# The trunk from core_clk to the quadrants' pins and the band's tree run in every cycle, so they
# are built from the smallest buffers that meet the clock slew limit; with the whole library
# the tree builder took sg13g2_buf_16 throughout.
export CTS_BUF_LIST = sg13g2_buf_2 sg13g2_buf_4

# Repair after the tree and at global route aims 0.2 ns past zero, as at the quadrant.
export SETUP_SLACK_MARGIN = 0.2

# routing
# Long band nets: timing-driven global routing with resistance-aware layer assignment, which
# moves the most critical tenth of the nets onto the upper, less resistive layers. OpenROAD has
# no layer range for a single signal net, so this is how they get the upper layers.
export ENABLE_RESISTANCE_AWARE = 1
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -critical_nets_percentage 10
export PRE_GLOBAL_ROUTE_TCL = $(PUV_ROOT)/flow/puv_top/route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PUV_ROOT)/flow/puv_top/post_grt.tcl
# Diodes from global route alone left 31 nets over the ratio in the routed quadrant, so the
# router repairs the rest, and fill cells (no decap cells on this kit) go in after it.
export SKIP_ANTENNA_REPAIR_POST_DRT = 0
export FILL_CELLS = sg13g2_fill_2 sg13g2_fill_1

# layout: the routed quadrant's GDS
export ADDITIONAL_GDS = $(PUV_QUADRANT_GDS)
