# Fill goes in before the detailed route, so that the router already sees the fill cells' own metal.
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
