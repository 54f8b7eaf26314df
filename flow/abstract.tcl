set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(ABSTRACT_CORNER)
set views {
    slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C}
    typ {sg13g2_stdcell_typ_1p20V_25C RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C}
}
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

write_timing_model -library_name dsf_top_$corner $::env(ABSTRACT_LIB)
if {[info exists ::env(ABSTRACT_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
}
