# the router's own check for opens, dead ends and loops, sourced by flow/metal_check.tcl
sta::redirect_string_begin
set wiring_faults [check_wiring -verbose]
set wiring_listed [sta::redirect_string_end]
