lassign $argv netlist stages sdc top
set sources [lrange $argv 4 end]
set platform $::env(PLATFORM_DIR)
set macro RM_IHPSG13_1P_256x64_c2_bm_bist
if {[info exists ::env(SYNTH_MACRO)]} {
    set macro $::env(SYNTH_MACRO)
}

set_thread_count $::env(SYNTH_THREADS)

# the first library sets the units, so the macro comes last
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/${macro}_slow_1p08V_125C.lib
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef $platform/lef/$macro.lef

# platform list without the scan clock gate
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# registers stay as written so that the rtl check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells sg13g2_slgcp_1

set defines {}
if {[info exists ::env(SYNTH_DEFINES)]} {
    foreach name $::env(SYNTH_DEFINES) {
        lappend defines -define $name
    }
}
read_rtl -top $top {*}$defines {*}$sources
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $stages

report_results
report_cell_usage > [file rootname $netlist].stat
write_netlist $netlist
