set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_master [expr {[info exists ::env(DSF_MACRO)] ? $::env(DSF_MACRO) : "RM_IHPSG13_1P_256x64_c2_bm_bist"}]
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $platform/lib/${sram_master}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $platform/lib/${sram_master}_fast_1p32V_m55C.lib
read_db $::env(REPORT_ODB)
if {[info exists ::env(REPORT_TREE)]} {
    set ::clock_tree_built 1
}
read_sdc $::env(REPORT_SDC)
source $platform/setRC.tcl

# parasitics of the stage: extracted after routing, estimated before; CORNER in the file name stands for
# the corner
if {[info exists ::env(REPORT_SPEF)]} {
    foreach corner {slow fast} {
        read_spef -corner $corner [string map [list CORNER $corner] $::env(REPORT_SPEF)]
    }
} else {
    estimate_parasitics -placement
}

# timing, setup at the slow corner and hold at the fast one
set setup [worst_slack -max]
set hold [worst_slack -min]
set tns [total_negative_slack -max]
set arbiter [get_pins -filter "name == A_MEN || name == A_WEN || name == A_REN || name =~ A_ADDR*" */*]
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 3
report_checks -path_delay max -to $arbiter -group_path_count 3 -fields {fanout cap slew} -digits 3
set arbiter_slack [get_property [lindex [find_timing_paths -path_delay max -to $arbiter] 0] slack]

# area and cells, without fill
set area 0.0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
        continue
    }
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    incr cells
}

# congestion of a placed design
set overflow ""
if {[info exists ::env(REPORT_CONGESTION)]} {
    set_global_routing_layer_adjustment Metal2-Metal5 0.05
    set_routing_layers -signal Metal2-Metal5
    global_route -congestion_report_file $::env(REPORT_CONGESTION) -allow_congestion
    set overflow [exec grep -c "violation" $::env(REPORT_CONGESTION)]
}

puts [format "FIGURES wns %.3f tns %.3f hold %.3f overflow %s area %.0f cells %d arbiter %.3f" \
    [expr {min($setup, 0.0)}] $tns $hold $overflow $area $cells $arbiter_slack]
puts [format "FIGURES worst setup slack %.3f" $setup]
