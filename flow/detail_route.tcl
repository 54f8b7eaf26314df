# fill before the router, so that its wires already see the fill cells' own metal
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
