if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# core_clk: the speed grade's period, from DSF_CORE_PERIOD (a Tcl variable set by the sign-off mode, or the
# environment of the flow); 7.5 ns, the 133 MHz grade, when neither sets it
if {[info exists ::DSF_CORE_PERIOD]} {
    set core_period $::DSF_CORE_PERIOD
} elseif {[info exists ::env(DSF_CORE_PERIOD)]} {
    set core_period $::env(DSF_CORE_PERIOD)
} else {
    set core_period 7.5
}
if {![string is double -strict $core_period] || $core_period <= 0} {
    error "DSF_CORE_PERIOD is not a period in ns: '$core_period'"
}
create_clock -name core_clk -period $core_period [get_ports core_clk]

# cfg_clk
set divider_gate [get_cells -filter "ref_name == sg13g2_slgcp_1" *u_clkctl.u_cfg_gate.*]
if {[llength $divider_gate] != 1} {
    error "expected one divider clock gate in dsf_clkctl, found [llength $divider_gate]"
}
# Generated on the output of the divider's clock gate in dsf_clkctl. The gate is an integrated cell whose
# output has a timing arc from CLK alone, so the latency follows the clock pin and no combinational master
# is needed. A second clock on the same pin would time the cfg registers at the core period and stop the tree builder.
create_generated_clock -name cfg_clk -source [get_ports core_clk] -edges {1 2 5} \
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

# functional mode: scan shift off, clock gates and reset synchronisers in normal use
set_case_analysis 0 [get_ports scan_en]
# functional mode, as above
set_case_analysis 0 [get_ports test_mode]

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

# stream input
set stream_in [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tuser* s_axis_tvalid}]
set_input_delay {*}$core_outside -max 3.4 $stream_in
set_input_delay {*}$core_outside -min 0.0 $stream_in
set_output_delay {*}$core_outside -max 3.4 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0.0 [get_ports s_axis_tready]

# write channel
set_input_delay {*}$core_outside -max 3.8 [get_ports wch_credit]
set_input_delay {*}$core_outside -min 0.0 [get_ports wch_credit]
set_output_delay {*}$core_outside -max 3.8 [get_ports {wch_data* wch_valid}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {wch_data* wch_valid}]

# axi4-lite
set axil_in [get_ports s_axil_* -filter "direction == input"]
set axil_out [get_ports s_axil_* -filter "direction == output"]
set_input_delay {*}$cfg_outside -max 7.5 $axil_in
set_input_delay {*}$cfg_outside -min 0.0 $axil_in
set_output_delay {*}$cfg_outside -max 7.5 $axil_out
set_output_delay {*}$cfg_outside -min 0.0 $axil_out

# resets, phase and scan
set other_in [get_ports {core_rst_n cfg_rst_n scan_en test_mode scan_in*}]
set other_out [get_ports {cfg_phase scan_out*}]
set_input_delay {*}$core_outside -max 3.75 $other_in
set_input_delay {*}$core_outside -min 0.0 $other_in
set_output_delay {*}$core_outside -max 3.75 $other_out
set_output_delay {*}$core_outside -min 0.0 $other_out
