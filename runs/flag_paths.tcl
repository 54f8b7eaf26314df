# setup slack through the urgent flag: the arbiter loop it closes and, in the metal revision, the path of
# STATUS bit 4 to the read data register; with the sign-off's extraction of one corner
# env: PATHS_ODB, PATHS_SPEF, PATHS_CORNER (slow or fast), PATHS_SDC, and for the derivative DSF_MACRO and
# PATHS_PREFIX (u_dsf.)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(PATHS_CORNER)
set macro [expr {[info exists ::env(DSF_MACRO)] ? $::env(DSF_MACRO) : "RM_IHPSG13_1P_256x64_c2_bm_bist"}]
set prefix [expr {[info exists ::env(PATHS_PREFIX)] ? $::env(PATHS_PREFIX) : ""}]
set views [list slow [list sg13g2_stdcell_slow_1p08V_125C ${macro}_slow_1p08V_125C] \
    fast [list sg13g2_stdcell_fast_1p32V_m40C ${macro}_fast_1p32V_m55C]]
foreach view [dict get $views $corner] {
    read_liberty $platform/lib/$view.lib
}
read_db $::env(PATHS_ODB)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
read_spef $::env(PATHS_SPEF)

set flag [get_pins ${prefix}u_framer.row_urgent*/Q]
if {[llength $flag] != 1} {
    error "flag paths: expected one urgent flag output, found [llength $flag]"
}
set loop_ends [concat [get_pins ${prefix}u_buffer.*.u_macro/A_*] [get_pins -quiet ${prefix}u_bank_arb.*/D]]
set path [find_timing_paths -through $flag -to $loop_ends -path_delay max -group_path_count 1]
if {[llength $path] != 1} {
    error "flag paths: no path through the flag into the arbiter loop"
}
puts [format "flag paths: loop through the flag %.3f ns to %s" [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
report_checks -through $flag -to $loop_ends -path_delay max -digits 3 -fields {fanout cap slew}

set status_register [get_pins ${prefix}u_csr.s_axil_rdata*4*/D]
set status_path [find_timing_paths -through $flag -to $status_register -path_delay max -group_path_count 1]
if {[llength $status_path] == 1} {
    puts [format "flag paths: flag to STATUS bit 4 %.3f ns" [get_property $status_path slack]]
    report_checks -through $flag -to $status_register -path_delay max -digits 3 -fields {fanout cap slew}
    set hold_path [find_timing_paths -through $flag -to $status_register -path_delay min -group_path_count 1]
    puts [format "flag paths: flag to STATUS bit 4 hold %.3f ns" [get_property $hold_path slack]]
} else {
    puts "flag paths: no path from the flag to STATUS bit 4"
}
