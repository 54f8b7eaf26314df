# tree buffers sized for the transition limit less the repair's fifth in hand
# The trees are held from placement on, so that the slew repair cannot chain them again (a reset tree
# came out 24 buffers deep when the repair was left to size it). Each buffer whose loads see too
# slow an edge takes the next size up until none does, on the placement's estimates and again on the
# routed wires.
proc tree_size {limit placed} {
    set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    set db [ord::get_db]
    set buffers [lmap inst [[ord::get_db_block] getInsts] {
        expr {[regexp {^tree_\d+_\d+_\d+$} [$inst getName]] ? $inst : [continue]}}]
    for {set round 0} {$round < [llength $sizes]} {incr round} {
        if {$placed} {
            estimate_parasitics -placement
        }
        set slow {}
        foreach buffer $buffers {
            set worst 0
            foreach term [[[$buffer findITerm X] getNet] getITerms] {
                if {[$term isInputSignal]} {
                    set pin [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
                    set worst [expr {max($worst, [get_property $pin slew_max])}]
                }
            }
            if {$worst > $limit} {
                lappend slow $buffer
            }
        }
        if {[llength $slow] == 0} {
            break
        }
        set upsized 0
        foreach buffer $slow {
            set index [lsearch -exact $sizes [[$buffer getMaster] getName]]
            if {$index >= 0 && $index < [llength $sizes] - 1} {
                $buffer swapMaster [$db findMaster [lindex $sizes [expr {$index + 1}]]]
                incr upsized
            }
        }
        puts "buffer trees: round $round, [llength $slow] buffers over $limit ns, $upsized of them upsized"
        if {$upsized == 0} {
            break
        }
    }
    set counts [dict create]
    foreach buffer $buffers {
        dict incr counts [[$buffer getMaster] getName]
    }
    puts "buffer trees: sizes [join [lmap {name count} $counts {format "%s %d" $name $count}] {, }]"
}
