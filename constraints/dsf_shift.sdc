if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# core_clk
create_clock -name core_clk -period 40.0 [get_ports core_clk]

# cfg_clk
set divider_gate [get_cells -filter "ref_name == sg13g2_slgcp_1" *u_clkctl.u_cfg_gate.*]
if {[llength $divider_gate] != 1} {
    error "expected one divider clock gate in dsf_clkctl, found [llength $divider_gate]"
}
# test_mode holds the divider's clock gate open, so cfg_clk follows every edge of core_clk. It is kept
# as a clock of its own on the gate output so that the chains' crossings between the branches are timed.
create_generated_clock -name cfg_clk -source [get_ports core_clk] -divide_by 1 \
    [get_pins -of_objects $divider_gate -filter "direction == output"]

if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Clock gates open through their test pins, reset synchronisers bypassed. scan_en is left free and
# timed as an input, since it turns between the last shift edge and the capture edge at every scan flop.
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports wch_*]

# The block's own transition limit, in both grades and both modes: 0.75 ns, against the Liberty's 2.5 ns
# table end. Above it a gate's delay grows by about a third of the extra slew, and the worst paths of
# release 1.2 ran at 0.94 to 1.05 ns (floorplan document, section Maximum transition). Clock nets stay
# far below it.
set_max_transition 0.75 [current_design]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# every port at 16 ns in shift, the axi4-lite ports on cfg_clk
set axil_in [get_ports s_axil_* -filter "direction == input"]
set axil_out [get_ports s_axil_* -filter "direction == output"]
set core_in [get_ports {s_axis_* wch_credit core_rst_n cfg_rst_n scan_en test_mode scan_in*} -filter "direction == input"]
set core_out [get_ports {s_axis_tready wch_data* wch_valid cfg_phase scan_out*}]
set_input_delay {*}$core_outside -max 16.0 $core_in
set_input_delay {*}$core_outside -min 0.0 $core_in
set_output_delay {*}$core_outside -max 16.0 $core_out
set_output_delay {*}$core_outside -min 0.0 $core_out
set_input_delay {*}$cfg_outside -max 16.0 $axil_in
set_input_delay {*}$cfg_outside -min 0.0 $axil_in
set_output_delay {*}$cfg_outside -max 16.0 $axil_out
set_output_delay {*}$cfg_outside -min 0.0 $axil_out
