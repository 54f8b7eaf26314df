set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(LAYOUT_CORNER)
set macro RM_IHPSG13_1P_256x64_c2_bm_bist
if {[info exists ::env(LAYOUT_MACRO)]} {
    set macro $::env(LAYOUT_MACRO)
}
set name clock_tree_$corner
# Seen to fail on a copy of the SPEF with the R and C of the eight SRAM tap nets and of the cfg_clk
# subtree ten times larger. At the slow corner a bank clock came 0.79 ns after the register mean and
# the cfg_clk mean 0.44 ns after core_clk's.

# One corner a session. With both corners in one session the timer took the early source latency
# of cfg_clk at the slow corner from the fast one, and cfg_clk's early arrivals came out 1 ns short.
set views [list \
    slow [list sg13g2_stdcell_slow_1p08V_125C ${macro}_slow_1p08V_125C] \
    fast [list sg13g2_stdcell_fast_1p32V_m40C ${macro}_fast_1p32V_m55C]]
foreach view [dict get $views $corner] {
    read_liberty $platform/lib/$view.lib
}
read_db $::env(LAYOUT_ODB)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
read_spef $::env(LAYOUT_SPEF)

# clock nets without extracted wires
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    puts "FAIL $name no parasitic annotation report"
    exit
}
set bare 0
foreach line [split $annotation \n] {
    if {[string match " *" $line]} {
        set pin [get_pins -quiet [string trim $line]]
        if {$pin ne "" && [get_property $pin clocks] ne ""} {
            incr bare
        }
    }
}

# arrival at every register and SRAM clock pin
# The value midway between early and late arrival takes off the symmetric 5% derates of the constraints.
set arrivals {core_clk {} cfg_clk {} A_CLK {}}
set unclocked 0
set spares 0
set named {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    # spare flops have their clock tied until a metal change connects it
    if {[string match spare_* [get_full_name [get_cells -of_objects $pin]]]} {
        incr spares
        continue
    }
    set clocks [get_property $pin clocks]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {[llength $clocks] != 1 || ![string is double -strict $late] || ![string is double -strict $early]
        || abs($late) > 1e3} {
        incr unclocked
        continue
    }
    set group [get_name $clocks]
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $macro} {
        set group A_CLK
    }
    set arrival [expr {($early + $late) / 2}]
    dict lappend arrivals $group $arrival
    lappend named [list $arrival $group [get_full_name $pin]]
    if {$group eq "A_CLK"} {
        puts [format "%s at %.3f ns" [get_full_name $pin] $arrival]
    }
}

set failures {}
if {$bare > 0} {
    lappend failures "$bare clock nets without parasitics"
}
if {$unclocked > 0} {
    lappend failures "$unclocked register clock pins without a clock arrival"
}
if {[llength [dict get $arrivals A_CLK]] != 8} {
    lappend failures "[llength [dict get $arrivals A_CLK]] SRAM clock pins, not 8"
}
dict for {group values} $arrivals {
    if {[llength $values] == 0} {
        puts "FAIL $name no clock pin of $group found"
        exit
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set least [tcl::mathfunc::min {*}$values]
    set most [tcl::mathfunc::max {*}$values]
    dict set figures $group [list $least $mean $most]
    puts [format "%s %d pins, insertion delay %.3f %.3f %.3f ns, skew %.3f ns" \
        $group [llength $values] $least $mean $most [expr {$most - $least}]]
}

foreach entry [lrange [lsort -real -index 0 [lsearch -all -inline -index 1 $named core_clk]] 0 4] {
    puts [format "early core_clk register %s at %.3f ns" [lindex $entry 2] [lindex $entry 0]]
}
puts "$spares spare flop clock pins left out"

# SRAM taps ahead of the registers
set register_mean [lindex [dict get $figures core_clk] 1]
set lead_least [expr {$register_mean - [lindex [dict get $figures A_CLK] 2]}]
set lead_most [expr {$register_mean - [lindex [dict get $figures A_CLK] 0]}]
if {$lead_least < 0} {
    lappend failures [format "an SRAM clock pin arrives %.3f ns after the register mean" [expr {-$lead_least}]]
}

# cfg_clk branch against core_clk
set branch [expr {[lindex [dict get $figures cfg_clk] 1] - $register_mean}]
if {abs($branch) > 0.3} {
    lappend failures [format "cfg_clk mean %+.3f ns from core_clk's, limit 0.3 ns" $branch]
}

set figure ""
foreach group {core_clk cfg_clk A_CLK} {
    lassign [dict get $figures $group] least mean most
    append figure [format "%s %.3f/%.3f/%.3f ns skew %.3f, " $group $least $mean $most [expr {$most - $least}]]
}
append figure [format "SRAM lead %.3f to %.3f ns, cfg_clk mean %+.3f ns" $lead_least $lead_most $branch]
if {[llength $failures] > 0} {
    puts "FAIL $name [join $failures {; }]; $figure"
} else {
    puts "pass $name $figure"
}
