# urgent-row ECO on the routed base: the golden netlist is taken in, new cells are legalised around
# the locked base cells, and only the changed nets are routed again
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macro [expr {[info exists ::env(DSF_MACRO)] ? $::env(DSF_MACRO) : "RM_IHPSG13_1P_256x64_c2_bm_bist"}]
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $platform/lib/${macro}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $platform/lib/${macro}_fast_1p32V_m55C.lib
read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(DSF_SDC)
source $platform/setRC.tcl
# the extraction takes the technology LEF's cut resistance, as the sign-off does
source [file dirname [info script]]/cut_resistance.tcl
set_cut_resistance
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# cells and net pins of the base
proc census {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            continue
        }
        dict set found [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $found
}
proc net_pins {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach term [$net getITerms] {
            set inst [$term getInst]
            lappend pins "[$inst getName]/[[$term getMTerm] getName]@[$inst getLocation]"
        }
        dict set found [$net getName] [lsort $pins]
    }
    return $found
}

# The A_DOUT nets are held against buffering in the base flow. They are released for the netlist
# update, which leaves them as they are, and held again after it.
set held {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        lappend held $net
        $net setDoNotTouch 0
    }
}
set held_pins {}
foreach net $held {
    dict set held_pins [$net getName] [lsort [lmap term [$net getITerms] {
        list [[$term getInst] getName] [[$term getMTerm] getName]}]]
}

remove_fillers
set before [census]
set pins_before [net_pins]
global_route -start_incremental

# spares and their ties, with the pins of each
set spares {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        set pins {}
        foreach term [$inst getITerms] {
            if {[$term getNet] ne "NULL" && ![$term isSpecial]} {
                lappend pins [[$term getMTerm] getName] [[$term getNet] getName]
            }
        }
        dict set spares [$inst getName] [list [dict get $before [$inst getName]] $pins [$inst isDoNotTouch]]
    }
}

# clock driver of every pin on the clock networks, which the ECO leaves as they are
proc clock_drivers {} {
    set block [ord::get_db_block]
    set found {}
    set queue [list [[$block findBTerm core_clk] getNet]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        set driver port
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [[$term getInst] getName]
            }
        }
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            set inst [$term getInst]
            set pin [[$term getMTerm] getName]
            dict set found "[$inst getName]/$pin" $driver
            set cell [[$inst getMaster] getName]
            if {([regexp {^sg13g2_(buf|inv)_} $cell] && $pin eq "A") || ($cell eq "sg13g2_slgcp_1" && $pin eq "CLK")} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}
set clock_before [clock_drivers]

# netlist update to the golden netlist
source $::env(ECO_NETLIST_HOOK)

# The update keeps only cells that drive something, so it drops the spares, whose outputs are open.
# They are put back as they were, in the same places and on tie nets of the same names.
set restored 0
dict for {name entry} $spares {
    lassign $entry place pins spare_held
    lassign $place cell x y orient status
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus $status
        incr restored
    }
    foreach {pin net_name} $pins {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $net_name]
            $net setDoNotTouch 1
        }
        set term [$inst findITerm $pin]
        if {[$term getNet] ne $net} {
            $term connect $net
        }
    }
    $inst setDoNotTouch $spare_held
}
puts "eco: [dict size $spares] spare cells, $restored put back after the netlist update"

# The read data nets must come through the update as they were. Tree and tie nets may lose or gain a
# load of the change, and are held again.
set held_changed 0
dict for {name base_pins} $held_pins {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco: the update removed the held net $name"
    }
    set pins [lsort [lmap term [$net getITerms] {list [[$term getInst] getName] [[$term getMTerm] getName]}]]
    if {$pins ne $base_pins} {
        if {[lsearch -glob $base_pins {*A_DOUT*}] >= 0} {
            error "eco: the update changed the held net $name"
        }
        incr held_changed
    }
    $net setDoNotTouch 1
}
puts "eco: [dict size $held_pins] held nets, $held_changed tree or tie nets of them with pins of the change"

# Each new cell goes to the mean place of the cells it connects to, a few rounds over, so that a new
# flop sits among its loads rather than beside the logic that feeds it.
set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend new_cells $inst
    }
}
for {set round 0} {$round < 8} {incr round} {
    foreach inst $new_cells {
        set xs {}
        set ys {}
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 24} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} {
                    continue
                }
                set box [$neighbour getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
        if {[llength $xs] > 0} {
            $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
            $inst setPlacementStatus PLACED
        }
    }
}

# A load of the change that the update hung on a full tree leaf shares a new buffer with the leaf's
# nearest load, since the library's fanout limit of 8 binds the trees and their groups are full.
proc input_loads {net} {
    return [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
}
set tree_buffers 0
foreach net [$block getNets] {
    if {![string match tree_*_net [$net getName]] || [llength [input_loads $net]] <= 8} {
        continue
    }
    foreach term [input_loads $net] {
        if {[dict exists $before [[$term getInst] getName]]} {
            continue
        }
        lassign [[$term getInst] getLocation] x y
        set nearest NULL
        set nearest_distance 1e12
        foreach other [input_loads $net] {
            if {![dict exists $before [[$other getInst] getName]]} {
                continue
            }
            lassign [[$other getInst] getLocation] other_x other_y
            set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
            if {$distance < $nearest_distance} {
                set nearest $other
                set nearest_distance $distance
                set middle [list [expr {($other_x + $x) / 2}] [expr {($other_y + $y) / 2}]]
            }
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] "eco_tree_buffer_$tree_buffers"]
        set branch [odb::dbNet_create $block "eco_tree_$tree_buffers"]
        $buffer setLocation {*}$middle
        $buffer setPlacementStatus PLACED
        $net setDoNotTouch 0
        foreach load [list $term $nearest] {
            $load disconnect
            $load connect $branch
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $branch
        $net setDoNotTouch 1
        $branch setDoNotTouch 1
        lappend new_cells $buffer
        puts [format "eco: %s/%s on the full tree leaf %s shares eco_tree_buffer_%d with %s/%s, %.1f um away" \
            [[$term getInst] getName] [[$term getMTerm] getName] [$net getName] $tree_buffers \
            [[$nearest getInst] getName] [[$nearest getMTerm] getName] [ord::dbu_to_microns $nearest_distance]]
        incr tree_buffers
        if {[llength [input_loads $net]] <= 8} {
            break
        }
    }
}

# cells legalised with every unchanged base cell locked
proc legalise {before} {
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] ne "LOCKED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name]} {
            $inst setPlacementStatus [lindex [dict get $before $name] 4]
        }
    }
    check_placement
}
# A new flop takes its clock from the nearest leaf of the free-running tree that has room. The netlist
# update hung the urgent flag on a branch net 0.77 ns ahead of the leaves (0.95 ns of skew at sign-off).
# The same holds for a flop or clock gate that the update put on the clock port's own net: a register
# bank that the ECO's synthesis gates apart from the base's gate, or leaves ungated, lands at the root
# (1.6 ns ahead of the registers' mean on the first ECO on the 160 MHz base).
proc clock_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getInst]
        }
    }
    return NULL
}
proc free_running {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        set driver [clock_driver $net]
        if {$driver eq "NULL"} {
            return [expr {[llength [$net getBTerms]] > 0}]
        }
        if {![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
            return 0
        }
        set net NULL
        foreach term [$driver getITerms] {
            if {[$term isInputSignal]} {
                set net [$term getNet]
            }
        }
        if {$net eq "NULL"} {
            return 0
        }
    }
    return 0
}
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![string match clknet_* [$net getName]]} {
        continue
    }
    set sinks [lmap term [$net getITerms] {expr {[$term isInputSignal] ? [$term getInst] : [continue]}}]
    if {[llength $sinks] == 0 || [llength $sinks] >= 8} {
        continue
    }
    set registers 1
    foreach sink $sinks {
        if {![regexp {^sg13g2_s?df} [[$sink getMaster] getName]]} {
            set registers 0
        }
    }
    if {$registers && [free_running $net]} {
        lappend leaves $net
    }
}
set room [dict create]
foreach net $leaves {
    dict set room [$net getName] [expr {8 - [llength [lmap term [$net getITerms] {
        expr {[$term isInputSignal] ? 1 : [continue]}}]]}]
}
set clock_sinks {}
foreach inst $new_cells {
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
        lappend clock_sinks $inst
    }
}
foreach inst $clock_sinks {
    set clock [$inst findITerm CLK]
    set box [$inst getBBox]
    set best NULL
    set best_distance 1e12
    foreach net $leaves {
        if {[dict get $room [$net getName]] <= 0} {
            continue
        }
        set driver [[clock_driver $net] getBBox]
        set distance [expr {abs([$driver xMin] - [$box xMin]) + abs([$driver yMin] - [$box yMin])}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "eco: no clock leaf with room for [$inst getName]"
    }
    set old [[$clock getNet] getName]
    $clock connect $best
    dict incr room [$best getName] -1
    puts [format "eco: clock of %s from %s to %s, %.1f um from its leaf buffer" [$inst getName] $old \
        [$best getName] [ord::dbu_to_microns $best_distance]]
}

legalise $before

# wires of the nets whose pins changed or moved are routed again
proc reroute {pins_before} {
    set block [ord::get_db_block]
    set rerouted 0
    dict for {name pins} [net_pins] {
        if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} {
            continue
        }
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(ECO_DRC) -verbose 1
    return $rerouted
}
set rerouted [reroute $pins_before]
puts "eco: $rerouted nets routed with the new cells"

# repair on the extracted wires
# The sign-off's maximum RC makes the weak drivers on the long wires into the bank pins up to 0.53 ns
# slower than the nominal extraction here, so setup is repaired with 1.2 ns in hand, as in the base
# flow. Only paths through the change fall short of that, and the figures below count what it moves.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(ECO_SPEF)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF)
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
# what each repair pass adds, resizes and moves, cell by cell
proc pass_changes {pass before} {
    set added 0
    set resized 0
    set moved 0
    dict for {name entry} [census] {
        if {![dict exists $before $name]} {
            puts "eco: $pass adds $name [lindex $entry 0] at [lrange $entry 1 2]"
            incr added
        } elseif {[lindex [dict get $before $name] 0] ne [lindex $entry 0]} {
            puts "eco: $pass resizes $name [lindex [dict get $before $name] 0] to [lindex $entry 0]"
            incr resized
        } elseif {[lrange [dict get $before $name] 1 3] ne [lrange $entry 1 3]} {
            puts "eco: $pass moves $name [lindex $entry 0]"
            incr moved
        }
    }
    puts "eco: $pass added $added, resized $resized, moved $moved"
}
set repair_before [census]
set pins_repair [net_pins]
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
pass_changes repair_design $repair_before
set design_after [census]
repair_timing -setup -setup_margin 1.2
pass_changes repair_timing $design_after
set timing_after [census]
legalise $repair_before
pass_changes legalisation $timing_after
set rerouted [expr {$rerouted + [reroute $pins_repair]}]
puts "eco: $rerouted nets routed again in all"

# figures of the change
set after [census]
set added 0
set removed 0
set resized 0
set moved 0
dict for {name entry} $after {
    if {![dict exists $before $name]} {
        incr added
        continue
    }
    set old [dict get $before $name]
    if {[lindex $old 0] ne [lindex $entry 0]} {
        incr resized
    }
    if {[lrange $old 1 3] ne [lrange $entry 1 3]} {
        incr moved
    }
}
dict for {name entry} $before {
    if {![dict exists $after $name]} {
        incr removed
        puts "eco: removed $name [lindex $entry 0]"
    }
}
puts "eco: cells added $added, removed $removed, resized $resized, moved $moved"
dict for {name entry} $after {
    if {![dict exists $before $name]} {
        puts "eco: new $name [lindex $entry 0] at [lrange $entry 1 2]"
    } elseif {[lindex [dict get $before $name] 0] ne [lindex $entry 0]} {
        puts "eco: resized $name [lindex [dict get $before $name] 0] to [lindex $entry 0]"
    } elseif {[lrange [dict get $before $name] 1 3] ne [lrange $entry 1 3]} {
        puts "eco: moved $name [lindex $entry 0]"
    }
}

# timing on the extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(ECO_SPEF)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF)
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
set prefix [expr {[info exists ::env(ECO_PREFIX)] ? $::env(ECO_PREFIX) : ""}]
report_checks -path_delay max -through [get_pins ${prefix}u_framer.row_urgent*/Q] -digits 3 -fields {fanout cap slew}

# the clock network must stand as in the base
set clock_after [clock_drivers]
set clock_changes 0
dict for {pin driver} $clock_before {
    if {![dict exists $clock_after $pin]} {
        puts "eco: clock pin $pin left the clock network"
        incr clock_changes
    } elseif {[dict get $clock_after $pin] ne $driver} {
        puts "eco: clock pin $pin moved from $driver to [dict get $clock_after $pin]"
        incr clock_changes
    }
}
dict for {pin driver} $clock_after {
    if {[dict exists $clock_before $pin]} {
        continue
    }
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {[dict exists $before [$inst getName]]} {
        puts "eco: base cell pin $pin joined the clock network"
        incr clock_changes
    } elseif {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]] || ![dict exists $before $driver]} {
        puts "eco: new clock network cell [$inst getName] ([[$inst getMaster] getName]) on $driver"
        incr clock_changes
    } else {
        puts "eco: new register [$inst getName] on the base leaf $driver"
    }
}
if {$clock_changes > 0} {
    error "eco: $clock_changes changes to the frozen clock network"
}

# the spares must stand as in the base
set spare_changes 0
dict for {name entry} $spares {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [dict get $after $name] ne [lindex $entry 0]} {
        puts "eco: spare $name changed"
        incr spare_changes
    }
}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![dict exists $spares [$inst getName]]} {
        puts "eco: new cell [$inst getName] takes a spare's name"
        incr spare_changes
    }
}
if {$spare_changes > 0} {
    error "eco: $spare_changes spare cells differ from the base"
}
puts "eco: [dict size $spares] spare cells in their base places"

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(ECO_OUTPUT)
write_sdc $::env(ECO_OUTPUT_SDC)
