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
        regexp {^(s_axis|wch|s_axil)_} $name - interface
        dict set targets [$inst getName] [list $inst $x $y $interface]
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
# such ties 106 to 114 um from their loads). So the registers' ties are placed with them. The first
# tie-held register of a row that stands against the pin edge puts its tie on the edge site first:
# one tie a row, which moves that row's registers inward by the tie's width alone (1.92 um; a tie
# wherever a register found none moved the outer registers 4.9 um, past the 150 um reach of the port
# check). Once all registers stand, each register takes the row tie of its interface that it spans
# least with, if the tie and its registers then span at most 90 um (half-perimeter of the cells'
# centres) and the tie holds fewer than eight; a register beyond every row tie puts its own tie on the
# free site nearest it, beyond the registers, which others may then share. Each tie net is held.
set placed 0
set shared 0
set reach [ord::microns_to_dbu 90]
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
proc tie_output {tie} {
    return [$tie findITerm [expr {[[$tie getMaster] getName] eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]]
}

# whether a site of a width lies against the core edge that holds the pin at (x, y)
proc at_edge {spot width x y} {
    upvar core core row_step row_step site site
    lassign $spot - px py
    if {$x <= [$core xMin]} {
        return [expr {$px <= [$core xMin]}]
    } elseif {$x >= [$core xMax]} {
        return [expr {$px + $width >= [$core xMax] - $site}]
    } elseif {$y >= [$core yMax]} {
        return [expr {$py + $row_step >= [$core yMax]}]
    }
    return [expr {$py <= [$core yMin]}]
}

# registers, with a row tie on the edge site ahead of the first tie-held register of each row
set row_ties {}
set held {}
foreach entry [lsort -index 2 -integer [lmap {name value} $targets {set value}]] {
    lassign $entry inst x y interface
    set width [[$inst getMaster] getWidth]
    set best [nearest_spot $x $y $width]
    if {$best eq ""} {
        error "port registers: no room for [$inst getName]"
    }
    foreach tied [tied_pins $inst] {
        lassign $tied term tie
        set key "$interface [[$tie getMaster] getName]"
        lappend held [list $inst $term $tie $key]
        set row "$key [lindex $best 2]"
        if {[dict exists $row_ties $row] || ![at_edge $best $width $x $y]} {
            continue
        }
        set spot [nearest_spot $x $y [[$tie getMaster] getWidth]]
        if {$spot eq "" || [lindex $spot 2] != [lindex $best 2]} {
            continue
        }
        set_firm $tie [lindex $spot 1] [lindex $spot 2]
        dict set row_ties $row $tie
        set best [nearest_spot $x $y $width]
        if {$best eq ""} {
            error "port registers: no room for [$inst getName]"
        }
    }
    set_firm $inst [lindex $best 1] [lindex $best 2]
    incr placed
}

# each register on the row tie that it spans least with, or on a tie of its own beyond the registers
set groups {}
dict for {row tie} $row_ties {
    lassign $row interface master
    dict lappend groups "$interface $master" [list $tie 0 [concat [centre $tie] [centre $tie]]]
}
foreach entry $held {
    lassign $entry inst term tie key
    set here [centre $inst]
    set chosen -1
    set chosen_span 0
    if {[dict exists $groups $key]} {
        set index 0
        foreach group [dict get $groups $key] {
            lassign $group keeper count box
            lassign [grown $box $here] x0 y0 x1 y1
            set span [expr {($x1 - $x0) + ($y1 - $y0)}]
            # a register whose own tie is a row tie stays on it
            if {$keeper eq $tie} {
                set chosen $index
                break
            }
            if {$count < 8 && $span <= $reach && ($chosen < 0 || $span < $chosen_span)} {
                set chosen $index
                set chosen_span $span
            }
            incr index
        }
    }
    if {$chosen < 0} {
        set spot [nearest_spot {*}$here [[$tie getMaster] getWidth]]
        if {$spot eq ""} {
            error "port registers: no room for the tie of [$inst getName]"
        }
        set_firm $tie [lindex $spot 1] [lindex $spot 2]
        set box [concat [centre $tie] [centre $tie]]
        lassign [grown $box $here] x0 y0 x1 y1
        if {($x1 - $x0) + ($y1 - $y0) > $reach} {
            error "port registers: the tie of [$inst getName] stands [ord::dbu_to_microns [expr {($x1 - $x0) + ($y1 - $y0)}]] um away"
        }
        dict lappend groups $key [list $tie 1 [list $x0 $y0 $x1 $y1]]
        continue
    }
    set list [dict get $groups $key]
    lassign [lindex $list $chosen] keeper count box
    if {$keeper ne $tie} {
        set old_net [$term getNet]
        $term disconnect
        $term connect [[tie_output $keeper] getNet]
        if {[llength [$old_net getITerms]] == 1} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $old_net
        }
        incr shared
    }
    dict set groups $key [lreplace $list $chosen $chosen [list $keeper [expr {$count + 1}] [grown $box $here]]]
}
# every placed tie keeps its net held
dict for {key list} $groups {
    foreach group $list {
        lassign $group keeper count
        set net [[tie_output $keeper] getNet]
        if {$count == 0} {
            error "port registers: row tie [$keeper getName] serves no register"
        }
        lappend ::port_tie_nets $net
    }
}
foreach net $::port_tie_nets {
    $net setDoNotTouch 1
}
puts "port registers: [llength $::port_tie_nets] ties placed among them, $shared tie pins shared"
puts "port registers: $placed placed at their edges"
