# urgent-row ECO on the routed base: the golden netlist is taken in, new cells are legalised around
# the locked base cells, and only the changed nets are routed again
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $platform/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $platform/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib
read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(DSF_SDC)
source $platform/setRC.tcl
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

# clock pins on the clock port's own net, which the tree's root alone should load
set root_loads_before [lmap term [[[$block findBTerm core_clk] getNet] getITerms] {[$term getInst] getName}]

# the clock net into each base clock gate, by the registers below the gate
set register_gate_clock [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        continue
    }
    set clock_net [[[$inst findITerm CLK] getNet] getName]
    set queue [list [[$inst findITerm GCLK] getNet]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            set sink [$term getInst]
            if {[regexp {^sg13g2_s?df} [[$sink getMaster] getName]]} {
                dict set register_gate_clock [$sink getName] $clock_net
            } elseif {[regexp {^sg13g2_(buf|inv)_} [[$sink getMaster] getName]]} {
                lappend queue [[$sink findITerm [expr {[$sink findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
            }
        }
    }
}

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

foreach net $held {
    set pins [lsort [lmap term [$net getITerms] {list [[$term getInst] getName] [[$term getMTerm] getName]}]]
    if {$pins ne [dict get $held_pins [$net getName]]} {
        error "eco: the update changed the held net [$net getName]"
    }
    $net setDoNotTouch 1
}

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
set gates_placed {}
foreach inst $new_cells {
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
        lappend clock_sinks $inst
    }
}

# a new clock gate stands among its registers and takes its clock from a leaf too, wherever the update
# hung it (run 53e: a gate split off a base gate's registers was clocked from inside that gate's tree)
foreach inst $new_cells {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        continue
    }
    set x 0
    set y 0
    set count 0
    foreach term [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$term isInputSignal]} {
            lassign [[$term getInst] getLocation] term_x term_y
            incr x $term_x
            incr y $term_y
            incr count
        }
    }
    if {$count > 0} {
        $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    }
    lappend clock_sinks $inst
}
foreach term [[[$block findBTerm core_clk] getNet] getITerms] {
    set inst [$term getInst]
    if {[$term isInputSignal] && [lsearch -exact $root_loads_before [$inst getName]] < 0
            && [lsearch -exact $clock_sinks $inst] < 0 && [$inst findITerm CLK] ne "NULL"} {
        lappend clock_sinks $inst
    }
}
# A new gate that takes over registers of a base gate is clocked from the net that clocked that gate,
# where the tree builder balanced a gate and its subtree against the registers' mean; from a leaf, the
# gate and its buffer came 0.35 ns late at the slow corner (run 53e, hold at its registers).
foreach inst $clock_sinks {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        continue
    }
    set votes [dict create]
    foreach term [[[$inst findITerm GCLK] getNet] getITerms] {
        set name [[$term getInst] getName]
        if {[$term isInputSignal] && [dict exists $register_gate_clock $name]} {
            dict incr votes [dict get $register_gate_clock $name]
        }
    }
    set source ""
    dict for {name count} $votes {
        if {$source eq "" || $count > [dict get $votes $source]} {
            set source $name
        }
    }
    set net [expr {$source eq "" ? "NULL" : [$block findNet $source]}]
    if {$net ne "NULL" && [llength [lmap term [$net getITerms] {expr {[$term isInputSignal] ? 1 : [continue]}}]] < 8} {
        set old [[[$inst findITerm CLK] getNet] getName]
        [$inst findITerm CLK] connect $net
        puts "eco: clock of [$inst getName] from $old to $source, the clock of the base gate of its registers"
        set clock_sinks [lsearch -all -inline -not -exact $clock_sinks $inst]
        lappend gates_placed $inst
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

# A new clock gate drives its registers through buffers, one for each eight of them in order across
# the block, each placed among its own: the gate's own output is weak (run 53e: 360 ps of clock slew at
# the typical corner on four registers), and Liberty's fanout limit of 8 binds it.
set split 0
foreach inst [concat $clock_sinks $gates_placed] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    set sinks [lmap term [$gated getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
    set sinks [lsort -integer -index 0 [lmap term $sinks {list [lindex [[$term getInst] getLocation] 0] $term}]]
    set sinks [lmap entry $sinks {lindex $entry 1}]
    for {set first 0} {$first < [llength $sinks]} {incr first 8} {
        set group [lrange $sinks $first [expr {$first + 7}]]
        set x 0
        set y 0
        foreach term $group {
            lassign [[$term getInst] getLocation] term_x term_y
            incr x $term_x
            incr y $term_y
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] \
            "eco_gate_buffer_${split}_[expr {$first / 8}]"]
        set net [odb::dbNet_create $block "eco_gated_clock_${split}_[expr {$first / 8}]"]
        $net setSigType CLOCK
        $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $gated
        [$buffer findITerm X] connect $net
        foreach term $group {
            $term disconnect
            $term connect $net
        }
        lappend new_cells $buffer
    }
    puts "eco: [llength $sinks] registers of [$inst getName] behind [expr {([llength $sinks] + 7) / 8}] buffers"
    incr split
}

# A register on a new clock driver meets its scan neighbours at another arrival, and their scan paths
# have no logic to hold them (run 54e: -0.021 ns of hold at the fast corner from parity_row[1][1] to
# the next flop's SCD). Each scan input that such a register drives, or that drives such a register,
# goes through a delay cell beside its pin.
set reclocked {}
foreach inst [concat $clock_sinks $gates_placed] {
    if {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
        lappend reclocked $inst
    } elseif {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        set queue [list [[$inst findITerm GCLK] getNet]]
        while {[llength $queue] > 0} {
            set queue [lassign $queue net]
            foreach term [$net getITerms] {
                set sink [$term getInst]
                if {![$term isInputSignal]} {
                    continue
                }
                if {[regexp {^sg13g2_s?df} [[$sink getMaster] getName]]} {
                    lappend reclocked $sink
                } elseif {[regexp {^sg13g2_buf_} [[$sink getMaster] getName]]} {
                    lappend queue [[$sink findITerm X] getNet]
                }
            }
        }
    }
}
set scan_pins {}
foreach inst $reclocked {
    set scan_in [$inst findITerm SCD]
    if {$scan_in ne "NULL" && [$scan_in getNet] ne "NULL"} {
        lappend scan_pins $scan_in
    }
    set queue [list [[$inst findITerm Q] getNet]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        foreach term [$net getITerms] {
            set sink [$term getInst]
            if {[[$term getMTerm] getName] eq "SCD"} {
                lappend scan_pins $term
            } elseif {[$term isInputSignal] && [regexp {^sg13g2_(buf_[0-9]+|dlygate4sd[0-9]_1)$} [[$sink getMaster] getName]]} {
                lappend queue [[$sink findITerm X] getNet]
            }
        }
    }
}
set delayed 0
foreach term [lsort -unique $scan_pins] {
    set pin [get_pins "[[$term getInst] getName]/SCD"]
    set box [$term getBBox]
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin \
        -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
        -buffer_name eco_scan_delay -net_name eco_scan_delay
    incr delayed
}
puts "eco: $delayed scan inputs of [llength [lsort -unique $reclocked]] registers on new clock drivers delayed"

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
set repair_before [census]
set pins_repair [net_pins]
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 1.2
legalise $repair_before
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
report_checks -path_delay max -through [get_pins u_framer.row_urgent*/Q] -digits 3 -fields {fanout cap slew}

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
