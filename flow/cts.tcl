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
# The bank's clock-to-DOUT of about 5.3 ns leaves the read registers too little of the cycle, so each
# bank is clocked about 0.5 ns ahead of the registers' mean arrival, from a node of the tree near it.
# Nodes within 200 um, at buffers and at inverters that restore the clock's sense, are ranked by their
# own arrival plus a guess for the wire, and the closest of the first ten, measured once connected, is
# kept. A node feeds two banks at most, which keeps the slew at their clock pins within the limit.
set mean [mean_clock_arrival core_clk slow]
set lead 0.5
set target [expr {$mean - $lead}]
set nodes {}
foreach inst [get_cells -filter "ref_name =~ sg13g2_buf_* || ref_name =~ sg13g2_inv_*"] {
    set output [get_pins -of_objects $inst -filter "direction == output"]
    if {![sta::is_clock $output]} {
        continue
    }
    set arrival [clock_arrival $output]
    if {$arrival eq ""} {
        continue
    }
    set box [[[ord::get_db_block] findInst [get_full_name $inst]] getBBox]
    lappend nodes [list [get_full_name $output] [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}] $arrival]
}
set block [ord::get_db_block]
set taken {}
foreach pin $::sram_clock_pins {
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set ranked {}
    foreach node $nodes {
        lassign $node name x y arrival
        set length [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
        if {$length > 200 || [llength [lsearch -all -exact $taken $name]] >= 2} {
            continue
        }
        lappend ranked [list [expr {abs($arrival + 0.001 * $length - $target)}] $name]
    }
    set sta_pin [get_pins "[[$pin getInst] getName]/A_CLK"]
    set best ""
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 9] {
        set net [$block findNet [get_full_name [get_nets -of_objects [get_pins [lindex $entry 1]]]]]
        $pin connect $net
        estimate_parasitics -placement
        set error [expr {abs([clock_arrival $sta_pin] - $target)}]
        if {$best eq "" || $error < [lindex $best 0]} {
            set best [list $error $net [lindex $entry 1]]
        }
        $pin disconnect
    }
    if {$best eq ""} {
        error "clock tree: no node of the tree within 200 um of [[$pin getInst] getName]"
    }
    $pin connect [lindex $best 1]
    lappend taken [lindex $best 2]
}
estimate_parasitics -placement
foreach pin $::sram_clock_pins {
    set name "[[$pin getInst] getName]/A_CLK"
    set arrival [clock_arrival [get_pins $name]]
    puts [format "clock tree: %s on %s at %.3f ns, %.3f ns ahead of the mean %.3f ns" \
        $name [[$pin getNet] getName] $arrival [expr {$mean - $arrival}] $mean]
}

# repair against the tree
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
