set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]

# Seen to fail on a copy of the database with the s_axil_bvalid register moved to the die centre,
# 734 um from its pin.
set reach 150.0

set interfaces {
    stream {s_axis_* west}
    {write channel} {wch_* east}
    AXI4-Lite {s_axil_* north}
}

set flops {}
foreach cell [all_registers -edge_triggered -cells] {
    dict set flops [get_property $cell ref_name] 1
}

proc is_flop {inst} {
    dict exists $::flops [[$inst getMaster] getName]
}

# buffers and the delay cells of hold repair pass a signal unchanged
proc is_buffer {inst} {
    regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]
}

proc registers_after {net} {
    set found {}
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {![$term isInputSignal]} {
            continue
        }
        if {[is_flop $inst] && [[$term getMTerm] getName] eq "D"} {
            lappend found $inst
        } elseif {[is_buffer $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend found {*}[registers_after [$output getNet]]
                }
            }
        }
    }
    return $found
}

proc register_before {net} {
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} {
            continue
        }
        set inst [$term getInst]
        if {[is_flop $inst]} {
            return $inst
        }
        if {[is_buffer $inst]} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    return [register_before [$input getNet]]
                }
            }
        }
    }
    return {}
}

proc centre {box} {
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set die [$block getDieArea]
lassign [centre $die] middle_x middle_y

# every register at a port of the three interfaces
set failures 0
set summary {}
foreach {interface entry} $interfaces {
    lassign $entry pattern side
    set ports 0
    set registered 0
    set registers 0
    set worst 0.0
    set worst_name ""
    foreach port [$block getBTerms] {
        if {![string match $pattern [$port getName]]} {
            continue
        }
        incr ports
        if {[$port getIoType] eq "INPUT"} {
            set found [registers_after [$port getNet]]
        } else {
            set found [register_before [$port getNet]]
        }
        if {[llength $found] > 0} {
            incr registered
        }
        lassign [centre [$port getBBox]] pin_x pin_y
        foreach inst $found {
            incr registers
            lassign [centre [$inst getBBox]] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            switch $side {
                west {set inside [expr {$x < $middle_x}]}
                east {set inside [expr {$x > $middle_x}]}
                north {set inside [expr {$y > $middle_y}]}
            }
            if {$distance > $worst} {
                set worst $distance
                set worst_name "[$port getName] [$inst getName]"
            }
            if {$distance > $reach || !$inside} {
                incr failures
                puts [format "far %s %s at (%.1f, %.1f), %.1f um from its pin" \
                    [$port getName] [$inst getName] $x $y $distance]
            }
        }
    }
    puts [format "%s: %d ports, %d with a port register, %d registers, worst %.1f um (%s)" \
        $interface $ports $registered $registers $worst $worst_name]
    if {$registers == 0} {
        puts "FAIL io_registers no port register found on the $interface interface"
        exit
    }
    lappend summary [format "%s %.1f um" $interface $worst]
}

if {$failures > 0} {
    puts "FAIL io_registers $failures port registers beyond $reach um or off their side; worst [join $summary {, }]"
} else {
    puts "pass io_registers worst [join $summary {, }]"
}
