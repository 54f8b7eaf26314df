# the router's own netlist update: new gates for the changed cones, dead gates swept
set changed [update_netlist $::env(ECO_GOLDEN)]
puts "eco: $changed nets with other pins after the netlist update"
