# Buffer trees for high-fanout nets
# The stock slew and fanout repair buffers a net with many loads as a chain: after it, scan_en ran
# through 32 buffers in series, the core reset through 29 to its 4,600 pins, and the select of a bank's
# write-data multiplexer through 16 for 60 loads (run 53). Each such chain is taken out and the net is
# given a tree: its loads are split across the longer side into groups of eight, a buffer stands at
# each group's centre, and the buffers are grouped the same way level by level up to the driver.

proc tree_buffer_chain {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            set inst [$term getInst]
            if {[regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]
                    && ![string match clk* [$inst getName]]} {
                lappend found $inst
                lappend queue [[$inst findITerm X] getNet]
            }
        }
    }
    return $found
}

proc tree_depth {net} {
    set depth 0
    set level [list $net]
    while {[llength $level] > 0} {
        set next {}
        foreach net $level {
            foreach term [$net getITerms] {
                set inst [$term getInst]
                if {[$term isInputSignal] && [regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]]
                        && ![$inst isDoNotTouch] && ![string match clk* [$inst getName]]} {
                    lappend next [[$inst findITerm X] getNet]
                }
            }
        }
        if {[llength $next] > 0} {
            incr depth
        }
        set level $next
    }
    return $depth
}

proc tree_place {term} {
    set box [[$term getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# groups of eight terminals, split across the longer side so that only one group of a level is short
proc tree_groups {terms} {
    if {[llength $terms] <= 8} {
        return [list $terms]
    }
    set points [lmap term $terms {list {*}[tree_place $term] $term}]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 2}]
    set half [expr {8 * (([llength $sorted] + 7) / 8 / 2)}]
    return [concat [tree_groups [lrange $sorted 0 [expr {$half - 1}]]] [tree_groups [lrange $sorted $half end]]]
}

proc tree_build {net index} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_buf_1]
    set terms [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
    set level 0
    set added 0
    while {[llength $terms] > 8} {
        set inputs {}
        set group_index 0
        foreach group [tree_groups $terms] {
            set x 0
            set y 0
            foreach term $group {
                lassign [tree_place $term] term_x term_y
                incr x $term_x
                incr y $term_y
            }
            set name "tree_${index}_${level}_${group_index}"
            set buffer [odb::dbInst_create $block $master $name]
            set output [odb::dbNet_create $block "${name}_net"]
            $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
            $buffer setPlacementStatus PLACED
            foreach term $group {
                $term disconnect
                $term connect $output
            }
            [$buffer findITerm X] connect $output
            [$buffer findITerm A] connect $net
            lappend ::tree_nets $output
            lappend ::tree_buffers $buffer
            lappend inputs [$buffer findITerm A]
            incr group_index
            incr added
        }
        set terms $inputs
        incr level
    }
    return [list $level $added]
}

# buffers of a chain out, their loads back on the net that the chain starts from
proc tree_unbuffer {net chain} {
    foreach inst $chain {
        set output [[$inst findITerm X] getNet]
        foreach term [$output getITerms] {
            if {[$term isInputSignal] && [lsearch -exact $chain [$term getInst]] < 0} {
                $term disconnect
                $term connect $net
            }
        }
    }
    foreach inst $chain {
        set output [[$inst findITerm X] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }
}

# nets whose chain runs deeper than a tree of eight would, by more than two levels; a port's own
# buffer stays as the driver
set block [ord::get_db_block]
set chains {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch]} {
        continue
    }
    set driver NULL
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set driver [$term getInst]
        }
    }
    if {$driver eq "NULL" && [llength [$net getBTerms]] > 0} {
        continue
    }
    if {$driver ne "NULL" && [regexp {^sg13g2_buf_[0-9]+$} [[$driver getMaster] getName]]} {
        set input [[$driver findITerm A] getNet]
        if {$input eq "NULL" || [llength [$input getBTerms]] == 0} {
            continue
        }
    }
    set depth [tree_depth $net]
    if {$depth < 4} {
        continue
    }
    set chain [tree_buffer_chain $net]
    set loads 0
    foreach tree_net [concat [list $net] [lmap inst $chain {[$inst findITerm X] getNet}]] {
        foreach term [$tree_net getITerms] {
            if {[$term isInputSignal] && [lsearch -exact $chain [$term getInst]] < 0} {
                incr loads
            }
        }
    }
    # a few loads behind a chain are a long wire with its repeaters, which stays
    set levels [expr {int(ceil(log(max($loads, 2)) / log(8)))}]
    if {$loads <= 16 || $depth <= $levels + 2} {
        continue
    }
    set held 0
    foreach tree_net [concat [list $net] [lmap inst $chain {[$inst findITerm X] getNet}]] {
        foreach term [$tree_net getITerms] {
            if {[$term isInputSignal] && [[$term getInst] isDoNotTouch]} {
                set held 1
            }
        }
    }
    if {$held} {
        continue
    }
    lappend chains [list $net $chain $depth $loads]
}

set ::tree_nets {}
set ::tree_buffers {}
set treated 0
set removed_total 0
set added_total 0
foreach entry $chains {
    lassign $entry net chain depth loads
    tree_unbuffer $net $chain
    lassign [tree_build $net $treated] levels added
    lappend ::tree_nets $net
    puts [format "buffer trees: %s, %d loads, chain of %d levels and %d buffers, tree of %d levels and %d buffers" \
        [$net getName] $loads $depth [llength $chain] $levels $added]
    incr removed_total [llength $chain]
    incr added_total $added
    incr treated
}
puts "buffer trees: $treated nets, $removed_total chain buffers out, $added_total tree buffers in"

