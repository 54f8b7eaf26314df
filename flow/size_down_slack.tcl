# worst setup slack of every cell of a final layout at the slow corner, for the choice of cells to size
# down; with SLACK_LOOP set, also the logic between that register and the registers around it
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
set macro [expr {[info exists ::env(DSF_MACRO)] ? $::env(DSF_MACRO) : "RM_IHPSG13_1P_256x64_c2_bm_bist"}]
read_lef $platform/lef/$macro.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/${macro}_slow_1p08V_125C.lib
read_def $::env(SLACK_DEF)
set ::clock_tree_built 1
read_sdc $::env(DSF_SDC)
read_spef $::env(SLACK_SPEF)

set out [open $::env(SLACK_OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    set worst ""
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]]] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    puts $out [join [list [$inst getName] [$master getName] [expr {$worst eq "" ? "none" : $worst}]] "\t"]
}
close $out

proc sequential {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [regexp {^sg13g2_(s?df|dl[lh]|slgcp|lgcp)} [$master getName]]}]
}

# combinational cells from a register's output to the next registers, or from its data input back
proc cone {net forward} {
    set found [dict create]
    set queue [list $net]
    set seen [dict create]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        dict set seen [$net getName] 1
        foreach term [$net getITerms] {
            if {$forward ? ![$term isInputSignal] : ![$term isOutputSignal]} {
                continue
            }
            set inst [$term getInst]
            if {[sequential $inst]} {
                continue
            }
            dict set found [$inst getName] 1
            foreach other [$inst getITerms] {
                if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} {
                    lappend queue [$other getNet]
                }
            }
        }
    }
    return [dict keys $found]
}

if {[info exists ::env(SLACK_LOOP)]} {
    set register [[ord::get_db_block] findInst $::env(SLACK_LOOP)]
    if {$register eq "NULL"} {
        error "size down slack: no register $::env(SLACK_LOOP)"
    }
    set loop [open $::env(SLACK_LOOP_OUT) w]
    foreach name [lsort -unique [concat [cone [[$register findITerm Q] getNet] 1] [cone [[$register findITerm D] getNet] 0]]] {
        puts $loop $name
    }
    close $loop
}
