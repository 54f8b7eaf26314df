set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(WINDOW_CORNER)
set macro [expr {[info exists ::env(WINDOW_MACRO)] ? $::env(WINDOW_MACRO) : "RM_IHPSG13_1P_256x64_c2_bm_bist"}]

# views of the corner
set views [list \
    slow [list sg13g2_stdcell_slow_1p08V_125C ${macro}_slow_1p08V_125C] \
    fast [list sg13g2_stdcell_fast_1p32V_m40C ${macro}_fast_1p32V_m55C]]
foreach view [dict get $views $corner] {
    read_liberty $platform/lib/$view.lib
}
read_db $::env(WINDOW_ODB)
set ::clock_tree_built 1
read_sdc $::env(WINDOW_SDC)
read_spef $::env(WINDOW_SPEF)

# register clock pins and SRAM clock pins
# The midpoint of early and late arrival takes off the symmetric 5% derates.
set arrivals {}
set unclocked 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    set clocks [get_property $pin clocks]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {[llength $clocks] != 1 || ![string is double -strict $late] || ![string is double -strict $early]
        || abs($late) > 1e3} {
        incr unclocked
        continue
    }
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq $macro} {
        if {![regexp {g_bank\[(\d+)\]} [get_full_name $cell] -> bank]} {
            puts "window error SRAM $cell outside the bank pattern"
            exit 1
        }
        puts [format "window sram %d %s %.6f %.6f" $bank [get_full_name $pin] $early $late]
        continue
    }
    if {[get_name $clocks] eq "core_clk"} {
        lappend arrivals [expr {($early + $late) / 2}]
    }
}
if {[llength $arrivals] == 0} {
    puts "window error no core_clk register clock pin"
    exit 1
}
puts [format "window registers %d %.6f %d" [llength $arrivals] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] $unclocked]

# worst paths of each bank
set report [open $::env(WINDOW_PATHS) w]
foreach cell [get_cells -filter "ref_name == $macro" *] {
    set inputs {}
    set outputs {}
    foreach pin [get_pins -of_objects $cell] {
        set pin_name [get_property $pin lib_pin_name]
        if {[regexp {^(A_ADDR\[\d+\]|A_MEN|A_WEN|A_REN|A_DIN\[\d+\])$} $pin_name]} {
            lappend inputs $pin
        } elseif {[string match {A_DOUT*} $pin_name]} {
            lappend outputs $pin
        }
    }
    foreach {side direction pins title} [list max -to $inputs "setup at the bank inputs" \
        min -to $inputs "hold at the bank inputs" max -from $outputs "setup at the read registers" \
        min -from $outputs "hold at the read registers"] {
        # the body runs inside the redirecting proc, so the command goes in with its words substituted
        with_output_to_variable text \
            [list report_checks -path_delay $side $direction $pins -format full_clock_expanded -digits 3]
        if {![regexp {slack \((MET|VIOLATED)\)} $text]} {
            puts "window error no path for [get_full_name $cell] $title"
            exit 1
        }
        puts $report "== [get_full_name $cell] $title"
        puts $report $text
    }
}
close $report
puts "window done $corner"
