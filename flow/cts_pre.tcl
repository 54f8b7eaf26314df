# The tree builder would put the banks on a macro tree of their own, clocked apart from the registers.
# Their clock pins are taken off core_clk here and tapped from the register tree once it is built.
set ::sram_clock_pins {}
set sram_master [expr {[info exists ::env(DSF_MACRO)] ? $::env(DSF_MACRO) : "RM_IHPSG13_1P_256x64_c2_bm_bist"}]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    set pin [$inst findITerm A_CLK]
    if {[$pin getNet] eq "NULL" || [[$pin getNet] getName] ne "core_clk"} {
        error "clock tree: [$inst getName]/A_CLK is not on core_clk"
    }
    $pin disconnect
    lappend ::sram_clock_pins $pin
}
if {[llength $::sram_clock_pins] != 8} {
    error "clock tree: expected 8 SRAM clock pins, found [llength $::sram_clock_pins]"
}
puts "clock tree: [llength $::sram_clock_pins] SRAM clock pins held back"

# Clock gates among their registers, and the small ones as leaves of the tree
# Each gate is put in the middle of its registers, where the tree below it (or its own output) starts.
# A gate with at most eight registers is taken as a leaf where the load it drives (register clock pins
# and the estimated wire) is at most gate_leaf_load: the gate then drives its registers itself, in
# place of the subtree that the tree builder would hang below it (a root cell and a leaf cell, both
# balanced against the rest of the tree). At that load the gate's edge is 0.18 ns at the slow corner
# and 0.12 ns at the typical one, by its Liberty tables, which leaves room for the routed wire under
# the sign-off's 150 ps at the typical corner. Larger gates get a tree below them.
set gate_leaf_load 0.026
set block [ord::get_db_block]
set gates {}
set small {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    set x 0
    set y 0
    set count 0
    foreach term [$net getITerms] {
        if {[$term getInst] eq $inst} {
            continue
        }
        set box [[$term getInst] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
        incr count
    }
    if {$count == 0} {
        continue
    }
    set box [$inst getBBox]
    $inst setLocation [expr {$x / $count - ([$box xMax] - [$box xMin]) / 2}] \
        [expr {$y / $count - ([$box yMax] - [$box yMin]) / 2}]
    lappend gates $inst
    if {$count <= 8} {
        lappend small $inst
    }
}
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set leaves {}
set heavy 0
foreach inst $small {
    set net [[$inst findITerm GCLK] getNet]
    with_output_to_variable text {report_net -digits 4 [$net getName]}
    if {![regexp {Total capacitance: *([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
        error "clock tree: no load found for [$net getName]"
    }
    set load [expr {$high eq "" ? $low : $high}]
    if {$load <= $gate_leaf_load} {
        lappend leaves [get_cells [$inst getName]]
    } else {
        incr heavy
    }
}
unset_propagated_clock [all_clocks]
if {[llength $leaves] > 0} {
    set ::cts_leaf_gates $leaves
    source $::env(CTS_LEAF_GATES_HOOK)
}
puts "clock tree: [llength $gates] clock gates put among their registers, [llength $leaves] of them drive\
    their registers as leaves of the tree, $heavy of up to eight registers over [expr {$gate_leaf_load * 1000}] fF\
    and [expr {[llength $gates] - [llength $small]}] larger ones get a tree below them"
