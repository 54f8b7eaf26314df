# cells sized down after the routed repair
# The list names cells whose worst setup slack stayed above the margin in trial base, ECO and metal
# layouts (floorplan document, section Area recovery). A listed cell that is missing or of another
# master means the list is stale, and the step stops. Each cell steps down one drive at a time, to the
# listed size at most, and stops at the last size whose loads see an edge within the repair's limit
# and whose worst slack stays above the ECO's repair margin.
proc size_down_fits {inst limit margin} {
    foreach term [$inst getITerms] {
        if {![$term isOutputSignal] || [$term getNet] eq "NULL"} {
            continue
        }
        foreach load [[$term getNet] getITerms] {
            if {[$load isInputSignal]} {
                set pin [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
                if {[get_property $pin slew_max] > $limit} {
                    return 0
                }
            }
        }
    }
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]]] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $margin} {
            return 0
        }
    }
    return 1
}

proc size_down_area {inst} {
    set master [$inst getMaster]
    return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

proc size_down {path limit margin} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set drives [dict create]
    foreach lib [$db getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp {^(sg13g2_\w+?)_(\d+)$} [$master getName] -> family drive]} {
                dict lappend drives $family $drive
            }
        }
    }
    set listed 0
    set changed {}
    set gained 0.0
    foreach line [split [read [open $path]] "\n"] {
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        lassign $line name from to
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} {
            error "size down: $name is not a $from in this layout; the list is stale"
        }
        incr listed
        regexp {^(sg13g2_\w+?)_(\d+)$} $from -> family top
        regexp {_(\d+)$} $to -> bottom
        set before [size_down_area $inst]
        set kept $from
        foreach drive [lsort -integer -decreasing [dict get $drives $family]] {
            if {$drive >= $top || $drive < $bottom} {
                continue
            }
            $inst swapMaster [$db findMaster ${family}_$drive]
            if {![size_down_fits $inst $limit $margin]} {
                $inst swapMaster [$db findMaster $kept]
                break
            }
            set kept ${family}_$drive
        }
        if {$kept ne $from} {
            lappend changed [list $inst $from]
            set gained [expr {$gained + $before - [size_down_area $inst]}]
        }
    }

    # cells sized down later can slow the paths of earlier ones
    set restored 0
    foreach entry $changed {
        lassign $entry inst from
        if {![size_down_fits $inst $limit $margin]} {
            set after [size_down_area $inst]
            $inst swapMaster [$db findMaster $from]
            set gained [expr {$gained - [size_down_area $inst] + $after}]
            incr restored
        }
    }
    puts [format "size down: %d cells listed, %d sized down, %d of them restored, %.0f um2 gained" \
        $listed [llength $changed] $restored $gained]
    set ::size_down_changed {}
    foreach entry $changed {
        lassign $entry inst from
        if {[[$inst getMaster] getName] ne $from} {
            lappend ::size_down_changed $entry
        }
    }
}

# Cells sized down whose nets the detailed route made slower take their size back. A net whose driver
# changes size is routed again, and its new route can be longer: in run 83 an inverter sized to inv_1
# drove a 514 um net of 0.06 pF before the route (0.45 ns) and 0.107 pF after it (0.70 ns here, 0.795
# ns at the sign-off). Returns the cells put back.
proc size_down_recheck {limit} {
    set db [ord::get_db]
    set restored {}
    foreach entry $::size_down_changed {
        lassign $entry inst from
        foreach term [$inst getITerms] {
            if {![$term isOutputSignal] || [$term getNet] eq "NULL"} {
                continue
            }
            set worst 0
            foreach load [[$term getNet] getITerms] {
                if {[$load isInputSignal]} {
                    set pin [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
                    set worst [expr {max($worst, [get_property $pin slew_max])}]
                }
            }
            if {$worst > $limit} {
                puts [format "size down: %s back to %s, its loads at %.3f ns after the route" \
                    [$inst getName] $from $worst]
                $inst swapMaster [$db findMaster $from]
                lappend restored $inst
                break
            }
        }
    }
    return $restored
}
