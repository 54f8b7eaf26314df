# the router's detailed route of the changed nets, sourced by flow/metal_route.tcl
# Antennas are cured by metal bridges alone, since a diode or repeater would add a cell. No Liberty is
# read, so the route runs without timing.
detailed_route -output_drc $::env(METAL_DRC) -bridge_antennas -no_timing -verbose 1
