# Before detailed routing: fill cells, so that the router sees their rails
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
