set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(ABSTRACT_CORNER)
set macro RM_IHPSG13_1P_256x64_c2_bm_bist
if {[info exists ::env(ABSTRACT_MACRO)]} {
    set macro $::env(ABSTRACT_MACRO)
}
set views [list \
    slow [list sg13g2_stdcell_slow_1p08V_125C ${macro}_slow_1p08V_125C] \
    fast [list sg13g2_stdcell_fast_1p32V_m40C ${macro}_fast_1p32V_m55C] \
    typ [list sg13g2_stdcell_typ_1p20V_25C ${macro}_typ_1p20V_25C]]
foreach view [dict get $views $corner] {
    read_liberty $platform/lib/$view.lib
}
read_db $::env(ABSTRACT_ODB)

# The model would count the input ports' driving cell into every arc, so the constraints are read
# without it.
set ::clock_tree_built 1
read_sdc $::env(ABSTRACT_SDC)
read_spef $::env(ABSTRACT_SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set block_name dsf_top
if {[info exists ::env(ABSTRACT_BLOCK)]} {
    set block_name $::env(ABSTRACT_BLOCK)
}
write_timing_model -library_name ${block_name}_$corner $::env(ABSTRACT_LIB)
if {[info exists ::env(ABSTRACT_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
}
