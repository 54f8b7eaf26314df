# Every tie net within the bound of 100 um, half-perimeter of its pins (floorplan document, section Tie
# cells), the flops' ties as well as the banks'. The router's repair shares neighbouring flop ties
# itself, and some of its shared nets reached 142.6 um in release 1.4. After the last legalisation of
# placement, each tie net over the bound takes its tie to the free site nearest its loads' centre, or
# failing that to the nearest site that only movable cells hold (the legaliser then moves them aside);
# if the net is still over the bound, its loads are halved along the longer side of their box and each
# half is served so in turn, the first by the old tie and the others by new ones. The spare groups'
# ties, and the port registers' ties that their placement puts among them, are left as they are. Then
# every tie net is held and its tie made firm, so that no later repair joins or moves it.

namespace eval tie_bound {
    variable bound 100.0
    # the repair places by pin centres, the check measures the pins' boxes, a few microns more, and the
    # later repairs move the loads: a net served at 95 um read 100.8 um routed (run 122)
    variable target 85.0
    variable reach 100.0
}

proc tie_bound::output_net {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getNet]
        }
    }
    return NULL
}

proc tie_bound::ties {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^sg13g2_tie(hi|lo)$} [[$inst getMaster] getName]] && [output_net $inst] ne "NULL"} {
            lappend found $inst
        }
    }
    return $found
}

proc tie_bound::length {net} {
    set box [$net getTermBBox]
    return [ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]]
}

proc tie_bound::spot {term} {
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the free site nearest a point within the reach, on a row, clear of hard blockages and of every placed
# cell, or with movable to 0 of fixed cells alone (the legaliser then moves the others aside):
# {distance x y orient}, or empty
proc tie_bound::free_spot {x y width movable} {
    variable reach
    set block [ord::get_db_block]
    set r [ord::microns_to_dbu $reach]
    lassign [list [expr {$x - $r}] [expr {$x + $r}] [expr {$y - $r}] [expr {$y + $r}]] x0 x1 y0 y1
    set taken {}
    foreach inst [$block getInsts] {
        set status [$inst getPlacementStatus]
        if {$status eq "NONE" || (!$movable && $status eq "PLACED")} {
            continue
        }
        set box [$inst getBBox]
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            set box [$blockage getBBox]
            lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set best ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_y [$box yMin]
        set top [$box yMax]
        if {$top <= $y0 || $row_y >= $y1} {
            continue
        }
        # the row's taken stretches, merged, then the site in each gap nearest x
        set spans {}
        foreach other $taken {
            lassign $other ox0 oy0 ox1 oy1
            if {$oy0 < $top && $oy1 > $row_y} {
                lappend spans [list $ox0 $ox1]
            }
        }
        set step [$row getSpacing]
        set origin [$box xMin]
        set gap_start $origin
        foreach span [concat [lsort -integer -index 0 $spans] [list [list [$box xMax] [$box xMax]]]] {
            lassign $span from to
            set gap_end [expr {min($from, [$box xMax])}]
            if {$gap_end - $gap_start >= $width} {
                # sites from the row's origin
                set low [expr {$origin + (($gap_start - $origin + $step - 1) / $step) * $step}]
                set high [expr {$origin + (($gap_end - $width - $origin) / $step) * $step}]
                if {$low <= $high} {
                    set want [expr {$origin + round(double($x - $width / 2 - $origin) / $step) * $step}]
                    set site_x [expr {min(max($want, $low), $high)}]
                    set distance [expr {abs($site_x + $width / 2 - $x) + abs(($row_y + $top) / 2 - $y)}]
                    if {$best eq "" || $distance < [lindex $best 0]} {
                        set best [list $distance $site_x $row_y [$row getOrient]]
                    }
                }
            }
            set gap_start [expr {max($gap_start, $to)}]
        }
    }
    return $best
}

# half-perimeter of load pins {term x y} and a tie at a site
proc tie_bound::span {loads x y width height} {
    set xs [concat [lmap load $loads {lindex $load 1}] [list [expr {$x + $width / 2}]]]
    set ys [concat [lmap load $loads {lindex $load 2}] [list [expr {$y + $height / 2}]]]
    return [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc tie_bound::halves {loads} {
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $loads]
    set half [expr {[llength $sorted] / 2}]
    return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

# serves each tie net over the bound; returns the count of nets changed and of ties added
proc tie_bound::repair {} {
    variable bound
    variable target
    set block [ord::get_db_block]
    set changed 0
    set added 0
    foreach inst [ties] {
        set net [output_net $inst]
        if {[string match spare_* [$inst getName]] || [length $net] <= $bound} {
            continue
        }
        if {[llength [$net getBTerms]] > 0} {
            error "tie bound: [$net getName] reaches a port"
        }
        set master [$inst getMaster]
        set width [$master getWidth]
        set height [$master getHeight]
        set loads {}
        foreach term [$net getITerms] {
            if {[$term isInputSignal]} {
                lappend loads [concat [list $term] [spot $term]]
            }
        }
        incr changed
        # a held net (the port registers' ties are held from the floorplan on) is freed for the change
        $net setDoNotTouch 0
        # the old tie leaves its site before the search
        $inst setPlacementStatus NONE
        set pending [list $loads]
        set first 1
        while {[llength $pending]} {
            set group [lindex $pending 0]
            set pending [lrange $pending 1 end]
            set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]
            set length ""
            foreach movable {1 0} {
                set site [free_spot $x $y $width $movable]
                if {$site ne ""} {
                    lassign $site - site_x site_y orient
                    set length [span $group $site_x $site_y $width $height]
                    if {$length <= $target} {
                        break
                    }
                }
            }
            if {$length eq "" || $length > $target} {
                if {[llength $group] == 1} {
                    error "tie bound: no free site within the bound of the load [[[lindex $group 0 0] getInst] getName]"
                }
                set pending [concat [halves $group] $pending]
                continue
            }
            if {$first} {
                set tie $inst
                set first 0
            } else {
                set name [$inst getName]_bound$added
                set tie [odb::dbInst_create $block $master $name]
                set tie_net [odb::dbNet_create $block ${name}_net]
                foreach term [$tie getITerms] {
                    if {[$term isOutputSignal]} {
                        $term connect $tie_net
                    }
                }
                foreach load $group {
                    set term [lindex $load 0]
                    $term disconnect
                    $term connect $tie_net
                }
                incr added
            }
            $tie setOrient $orient
            $tie setLocation $site_x $site_y
            $tie setPlacementStatus FIRM
        }
    }
    return [list $changed $added]
}

# the longest tie net and those over the bound
proc tie_bound::check {stage} {
    variable bound
    set longest 0.0
    set over {}
    set count 0
    foreach inst [ties] {
        set length [length [output_net $inst]]
        incr count
        set longest [expr {max($longest, $length)}]
        if {$length > $bound} {
            lappend over [format "%s %.1f um" [$inst getName] $length]
        }
    }
    puts [format "ties %s: %d tie nets, longest %.1f um" $stage $count $longest]
    if {[llength $over]} {
        error "ties $stage: [llength $over] tie nets over the bound of $bound um: [join [lrange $over 0 4] {, }]"
    }
}

# holds every tie net and makes its tie firm
proc tie_bound::hold {} {
    foreach inst [ties] {
        [output_net $inst] setDoNotTouch 1
        if {[$inst getPlacementStatus] ni {FIRM FIXED COVER}} {
            $inst setPlacementStatus FIRM
        }
    }
}
