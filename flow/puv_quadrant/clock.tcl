# After the clock tree: port budgets against the built tree, then repair at both corners
#
# The flow reads the SDC before the tree, when at_mean_arrival can only name the clock. We read
# it again now, so that every port budget counts from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(PUV_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
utl::info FLW 12 "Placement violations [check_placement -verbose]."
estimate_parasitics -placement

# supplies of the cells added since the grid
global_connect
