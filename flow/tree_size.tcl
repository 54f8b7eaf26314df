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

# Root buffers of the trees. A tree's top buffers hang on the net of the logic cell or register that
# drives the tree, and that net is held, so no repair buffers it: in run 81 a NAND2 drove eight top
# buffers spread over 1,094 um, and their inputs read 0.921 ns at the sign-off. On the routed wires,
# where the top buffers see an edge slower than the limit, a root buffer (sg13g2_buf_8) is put beside
# the driver and drives the routed net, whose extracted wire it thus inherits, and the driver drives
# the root buffer alone on a new net. It is named as the tree's next level, so that the tree sizing
# above sizes it with the rest.
proc tree_roots {limit} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set roots {}
    foreach inst [$block getInsts] {
        if {![regexp {^tree_(\d+)_(\d+)_\d+$} [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm A] getNet]
        foreach term [$net getITerms] {
            if {[$term isOutputSignal] && ![regexp {^tree_\d+_\d+_\d+$} [[$term getInst] getName]]} {
                dict set roots [$net getName] [list $net $term]
            }
        }
    }
    set added 0
    dict for {name root} $roots {
        lassign $root net driver
        set worst 0
        set index ""
        set level -1
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            set pin [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
            set worst [expr {max($worst, [get_property $pin slew_max])}]
            if {[regexp {^tree_(\d+)_(\d+)_\d+$} [[$term getInst] getName] - tree tree_level]} {
                set index $tree
                set level [expr {max($level, $tree_level)}]
            }
        }
        if {$worst <= $limit} {
            continue
        }
        set group 0
        while {[$block findInst "tree_${index}_[expr {$level + 1}]_$group"] ne "NULL"} {
            incr group
        }
        set buffer_name "tree_${index}_[expr {$level + 1}]_$group"
        set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] $buffer_name]
        set input [odb::dbNet_create $block "${buffer_name}_in"]
        $net setDoNotTouch 0
        $driver disconnect
        $driver connect $input
        [$buffer findITerm A] connect $input
        [$buffer findITerm X] connect $net
        set box [[$driver getInst] getBBox]
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
        $net setDoNotTouch 1
        $input setDoNotTouch 1
        lappend ::tree_nets $input
        puts [format "buffer trees: root buffer %s on %s, driven by %s (%s), top buffers at %.3f ns" \
            $buffer_name $name [[$driver getInst] getName] [[[$driver getInst] getMaster] getName] $worst]
        incr added
    }
    puts "buffer trees: $added root buffers added"
    return $added
}

# Tree buffers on paths short of the repair's margin. The trees are held, so the timing repair leaves
# their buffers at the size that the transition limit chose: in trial run 87 a sg13g2_buf_1 of a
# 65-sink tree took 0.68 ns on the loop through the urgent flag, and the metal revision missed 6.25 ns
# by 0.111 ns there (release 1.4 had a sg13g2_buf_2). Each tree buffer whose worst setup slack is
# under the margin takes the next size up, a round at a time, while any is left.
proc tree_timing {margin rounds} {
    set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    set db [ord::get_db]
    set buffers [lmap inst [[ord::get_db_block] getInsts] {
        expr {[regexp {^tree_\d+_\d+_\d+$} [$inst getName]] ? $inst : [continue]}}]
    set total 0
    for {set round 0} {$round < $rounds} {incr round} {
        set upsized 0
        foreach buffer $buffers {
            set slack [get_property [get_pins "[$buffer getName]/X"] slack_max]
            if {![string is double -strict $slack] || $slack >= $margin} {
                continue
            }
            set index [lsearch -exact $sizes [[$buffer getMaster] getName]]
            if {$index >= 0 && $index < [llength $sizes] - 1} {
                $buffer swapMaster [$db findMaster [lindex $sizes [expr {$index + 1}]]]
                incr upsized
            }
        }
        puts "buffer trees: timing round $round, $upsized buffers under $margin ns of slack upsized"
        incr total $upsized
        if {$upsized == 0} {
            break
        }
    }
    return $total
}
