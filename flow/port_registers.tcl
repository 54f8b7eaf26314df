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
        dict set targets [$inst getName] [list $inst $x $y]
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
set placed 0
foreach entry [lsort -index 2 -integer [lmap {name value} $targets {set value}]] {
    lassign $entry inst x y
    set width [[$inst getMaster] getWidth]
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
    if {$best eq ""} {
        error "port registers: no room for [$inst getName]"
    }
    lassign $best distance px py
    $inst setOrient [dict get $row_orients $py]
    $inst setLocation $px $py
    $inst setPlacementStatus FIRM
    dict lappend taken $py [list $px [expr {$px + $width}]]
    incr placed
}
puts "port registers: $placed placed at their edges"
