# The stream, write-channel and AXI4-Lite registers stand in rows at their own edge, within reach of
# their pins, so that the port budgets are spent on the wires outside the block.
set block [ord::get_db_block]
set core [$block getCoreArea]
set site [ord::microns_to_dbu 0.48]
set row_step [ord::microns_to_dbu 3.78]

proc port_flop {inst} {
    regexp {^sg13g2_s?dfrbpq?_[0-9]+$} [[$inst getMaster] getName]
}

# registers fed by an input port or driving an output port, through buffers
proc port_registers {net input} {
    set found {}
    foreach term [$net getITerms] {
        set inst [$term getInst]
        set cell [[$inst getMaster] getName]
        if {$input && [$term isInputSignal]} {
            if {[port_flop $inst] && [[$term getMTerm] getName] eq "D"} {
                lappend found $inst
            } elseif {[regexp {^sg13g2_buf_} $cell]} {
                lappend found {*}[port_registers [[$inst findITerm X] getNet] 1]
            }
        } elseif {!$input && [$term isOutputSignal]} {
            if {[port_flop $inst]} {
                lappend found $inst
            } elseif {[regexp {^sg13g2_buf_} $cell]} {
                lappend found {*}[port_registers [[$inst findITerm A] getNet] 0]
            }
        }
    }
    return $found
}

# targets: each register at its pin's place on the core edge
set targets {}
foreach port [$block getBTerms] {
    set name [$port getName]
    if {![regexp {^(s_axis_|wch_|s_axil_)} $name]} {
        continue
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        continue
    }
    set box [$port getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
    foreach inst [port_registers $net [expr {[$port getIoType] eq "INPUT"}]] {
        if {[$inst getPlacementStatus] ni {NONE PLACED}} {
            continue
        }
        dict set targets [$inst getName] [list $inst $x $y [lindex [split $name _] 0]]
    }
}

# rows in use: keep-outs, macros and the fixed read registers
# A cell in the row that abuts a bank's edge broke the kit's Metal1 spacing against the bank (run 29),
# so each bank also takes the row on either side of it.
set taken {}
proc mark {box {bloat 0}} {
    upvar taken taken row_step row_step core core
    set bottom [expr {[$box yMin] - $bloat}]
    set top [expr {[$box yMax] + $bloat}]
    for {set y [$core yMin]} {$y < [$core yMax]} {incr y $row_step} {
        if {$bottom < $y + $row_step && $top > $y} {
            dict lappend taken $y [list [expr {[$box xMin] - $bloat}] [expr {[$box xMax] + $bloat}]]
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        mark [$inst getBBox] $row_step
    } elseif {[$inst getPlacementStatus] in {FIRM LOCKED FIXED}} {
        mark [$inst getBBox]
    }
}
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] == 0} {
        mark [$blockage getBBox]
    }
}

# nearest free run of sites, rows searched outward from the target
proc free_at {y x width} {
    upvar taken taken
    if {![dict exists $taken $y]} {
        return 1
    }
    foreach span [dict get $taken $y] {
        if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
            return 0
        }
    }
    return 1
}
set row_orients {}
foreach row [$block getRows] {
    dict set row_orients [lindex [$row getOrigin] 1] [$row getOrient]
}
# nearest free run of sites for a width, rows searched outward from a target: {distance x y}
proc nearest_spot {x y width} {
    upvar taken taken core core site site row_step row_step
    set base_row [expr {[$core yMin] + $row_step * (($y - [$core yMin]) / $row_step)}]
    set best ""
    for {set ring 0} {$ring < 40} {incr ring} {
        if {$best ne "" && $ring * $row_step >= [lindex $best 0]} {
            break
        }
        foreach row_y [lsort -unique [list [expr {$base_row - $ring * $row_step}] [expr {$base_row + $ring * $row_step}]]] {
            if {$row_y < [$core yMin] || $row_y + $row_step > [$core yMax]} {
                continue
            }
            set start [expr {[$core xMin] + $site * (($x - [$core xMin]) / $site)}]
            set start [expr {min($start, [$core xMax] - $width)}]
            set found ""
            for {set step 0} {$step < 400 && $found eq ""} {incr step} {
                foreach candidate [list [expr {$start - $step * $site}] [expr {$start + $step * $site}]] {
                    if {$candidate >= [$core xMin] && $candidate + $width <= [$core xMax] && [free_at $row_y $candidate $width]} {
                        set found $candidate
                        break
                    }
                }
            }
            if {$found eq ""} {
                continue
            }
            set distance [expr {abs($found - $x) + abs($row_y - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $found $row_y]
            }
        }
    }
    return $best
}

proc set_firm {inst px py} {
    upvar taken taken row_orients row_orients
    $inst setOrient [dict get $row_orients $py]
    $inst setLocation $px $py
    $inst setPlacementStatus FIRM
    dict lappend taken $py [list $px [expr {$px + [[$inst getMaster] getWidth]}]]
}

# the input pins of a register that a tie cell holds: {pin tie}
proc tied_pins {inst} {
    set found {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {![$term isInputSignal] || $net eq "NULL"} {
            continue
        }
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [regexp {^sg13g2_tie(hi|lo)$} [[[$driver getInst] getMaster] getName]]} {
                lappend found [list $term [$driver getInst]]
            }
        }
    }
    return $found
}

# The registers of an interface fill rows of up to seven beside their pins, and no free site is left
# within 100 um of the outer ones for the tie that holds their reset pin (release 1.4's placement put
# such ties 106 to 114 um from their loads). So the registers' ties are placed with them: a register
# shares the last tie of its interface if the tie and that tie's registers, with this one, span at
# most 60 um (half-perimeter of the cells' centres) and the tie holds fewer than eight; otherwise the
# register takes its site and its own tie the free site nearest it. Each tie net is held.
set groups {}
set placed 0
set shared 0
set reach [ord::microns_to_dbu 60]
set ::port_tie_nets {}
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc grown {box point} {
    lassign $box x0 y0 x1 y1
    lassign $point x y
    return [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
}
foreach entry [lsort -index 2 -integer [lmap {name value} $targets {set value}]] {
    lassign $entry inst x y interface
    set width [[$inst getMaster] getWidth]
    set best [nearest_spot $x $y $width]
    if {$best eq ""} {
        error "port registers: no room for [$inst getName]"
    }
    set here [list [expr {[lindex $best 1] + $width / 2}] [expr {[lindex $best 2] + $row_step / 2}]]
    foreach tied [tied_pins $inst] {
        lassign $tied term tie
        set key "$interface [[$tie getMaster] getName]"
        if {[dict exists $groups $key]} {
            lassign [dict get $groups $key] keeper count box
            lassign [grown $box $here] x0 y0 x1 y1
            if {$count < 8 && ($x1 - $x0) + ($y1 - $y0) <= $reach} {
                set old_net [$term getNet]
                $term disconnect
                $term connect [[$keeper findITerm [expr {[[$keeper getMaster] getName] eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]] getNet]
                if {[llength [$old_net getITerms]] == 1} {
                    odb::dbInst_destroy $tie
                    odb::dbNet_destroy $old_net
                }
                dict set groups $key [list $keeper [expr {$count + 1}] [list $x0 $y0 $x1 $y1]]
                incr shared
                continue
            }
        }
        # the register takes its site first, and the tie the free site nearest the register
        if {[$inst getPlacementStatus] ne "FIRM"} {
            set_firm $inst [lindex $best 1] [lindex $best 2]
        }
        set spot [nearest_spot {*}$here [[$tie getMaster] getWidth]]
        if {$spot eq ""} {
            error "port registers: no room for the tie of [$inst getName]"
        }
        set_firm $tie [lindex $spot 1] [lindex $spot 2]
        lappend ::port_tie_nets [$term getNet]
        dict set groups $key [list $tie 1 [grown [concat [centre $tie] [centre $tie]] $here]]
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
        set_firm $inst [lindex $best 1] [lindex $best 2]
    }
    incr placed
}
foreach net $::port_tie_nets {
    $net setDoNotTouch 1
}
puts "port registers: [llength $::port_tie_nets] ties placed among them, $shared tie pins shared"
puts "port registers: $placed placed at their edges"
