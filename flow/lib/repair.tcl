# Setup repair on the placed design
#
# Hold waits for the clock tree, because the SRAM inputs' hold is met by clocking the macros
# early rather than by delay cells everywhere.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
optimize_mirroring
utl::info FLW 12 "Placement violations [check_placement -verbose]."
estimate_parasitics -placement

# supplies of the cells added since the grid
global_connect
