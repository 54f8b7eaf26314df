# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(DSF_SDC)
estimate_parasitics -placement

# arrival at a pin, midway between early and late, at the slow corner
proc clock_arrival {pin} {
    with_output_to_variable text {report_arrival -scene slow -digits 4 $pin}
    if {![regexp {\(core_clk \^\) r (-?[0-9]+\.[0-9]+):(-?[0-9]+\.[0-9]+)} $text -> early late]} {
        return ""
    }
    expr {($early + $late) / 2}
}

# SRAM clock taps
# The bank's clock-to-DOUT of about 5.3 ns and the hold of its data inputs want each bank clocked
# about 0.5 ns ahead of the registers' mean arrival, so each bank is tapped from a node of the tree
# near it through a buffer of its own. The buffer keeps the bank's pin and wire off the node, which
# the tree builder has already balanced, so the registers below the node are not delayed. Nodes
# within 600 um, at buffers and at inverters that restore the clock's sense, are ranked by their
# own arrival plus a guess for the buffer and the wire, and the closest of the first twenty, measured
# once connected, is kept, with the buffer beside the node. (With 400 um and ten, run 55 found no
# free node near bank 4 and clocked it 0.21 ns after the registers' mean.)
set mean [mean_clock_arrival core_clk slow]
set lead 0.5
set target [expr {$mean - $lead}]
set tap_delay 0.12
# Only nodes of the free-running tree serve: a node below a clock gate would stop the bank's clock
# with the gate's enable (run 50 tapped banks 4 and 5 from such a node, and its final netlist lost
# their data in gate-level simulation).
proc free_running_node {inst} {
    for {set depth 0} {$depth < 40} {incr depth} {
        set input NULL
        foreach term [$inst getITerms] {
            if {[$term isInputSignal]} {
                set input [$term getNet]
            }
        }
        if {$input eq "NULL"} {
            return 0
        }
        foreach bterm [$input getBTerms] {
            if {[$bterm getName] eq "core_clk"} {
                return 1
            }
        }
        set inst NULL
        foreach term [$input getITerms] {
            if {[$term isOutputSignal]} {
                set inst [$term getInst]
            }
        }
        if {$inst eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            return 0
        }
    }
    return 0
}
set nodes {}
foreach inst [get_cells -filter "ref_name =~ sg13g2_buf_* || ref_name =~ sg13g2_inv_*"] {
    set output [get_pins -of_objects $inst -filter "direction == output"]
    if {![sta::is_clock $output]} {
        continue
    }
    if {![free_running_node [[ord::get_db_block] findInst [get_full_name $inst]]]} {
        continue
    }
    set arrival [clock_arrival $output]
    if {$arrival eq ""} {
        continue
    }
    set box [[[ord::get_db_block] findInst [get_full_name $inst]] getBBox]
    lappend nodes [list [get_full_name $output] [$box xMin] [$box yMin] $arrival]
}
set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster sg13g2_buf_4]
set taken {}
set index 0
foreach pin $::sram_clock_pins {
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set tap [odb::dbInst_create $block $tap_master sram_clock_tap_$index]
    set tap_net [odb::dbNet_create $block sram_clock_$index]
    $tap_net setSigType CLOCK
    [$tap findITerm X] connect $tap_net
    $pin connect $tap_net
    set tap_input [$tap findITerm A]
    set ranked {}
    foreach node $nodes {
        lassign $node name x y arrival
        set length [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
        if {$length > 600 || [llength [lsearch -all -exact $taken $name]] >= 2} {
            continue
        }
        # Liberty's fanout limit of 8 binds the node too: a leaf that already drives eight pins takes no
        # tap (the first placed run at 6.25 ns hung two taps on a leaf of seven)
        set node_net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects [get_pins $name]]]]
        set node_loads 0
        foreach iterm [$node_net getITerms] {
            if {[$iterm isInputSignal]} {
                incr node_loads
            }
        }
        if {$node_loads >= 8} {
            continue
        }
        lappend ranked [list [expr {abs($arrival + $tap_delay + 0.001 * $length - $target)}] $name $x $y]
    }
    set sta_pin [get_pins "[[$pin getInst] getName]/A_CLK"]
    set best ""
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 19] {
        lassign $entry - name x y
        set net [$block findNet [get_full_name [get_nets -of_objects [get_pins $name]]]]
        $tap setLocation $x $y
        $tap setPlacementStatus PLACED
        $tap_input connect $net
        estimate_parasitics -placement
        set error [expr {abs([clock_arrival $sta_pin] - $target)}]
        if {$best eq "" || $error < [lindex $best 0]} {
            set best [list $error $net $name $x $y]
        }
        $tap_input disconnect
    }
    if {$best eq ""} {
        error "clock tree: no node of the tree within 600 um of [[$pin getInst] getName]"
    }
    lassign $best - net name x y
    $tap setLocation $x $y
    $tap_input connect $net
    lappend taken $name
    incr index
}
detailed_placement
estimate_parasitics -placement
set index 0
foreach pin $::sram_clock_pins {
    set name "[[$pin getInst] getName]/A_CLK"
    set arrival [clock_arrival [get_pins $name]]
    set node [[[[$block findInst sram_clock_tap_$index] findITerm A] getNet] getName]
    puts [format "clock tree: %s through sram_clock_tap_%d from %s at %.3f ns, %.3f ns ahead of the mean %.3f ns" \
        $name $index $node $arrival [expr {$mean - $arrival}] $mean]
    incr index
}

# repair against the tree
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
