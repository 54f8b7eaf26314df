# Tie cells shared along the banks' edges
# Each bank's constant pins (BIST inputs, bit mask, spare data bits) got a tie cell of their own, 1,680
# in all. Pins of one bank and one value share a tie in runs of up to eight, the fanout limit, taken in
# order along the bank's edge; the tie stands at the run's middle and detailed placement legalises it.
set block [ord::get_db_block]
set shared 0
set removed 0
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend banks $inst
    }
}
foreach bank $banks {
    foreach kind {sg13g2_tielo sg13g2_tiehi} {
        set pins {}
        foreach term [$bank getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
                continue
            }
            foreach other [$net getITerms] {
                if {[$other getInst] ne $bank && [[[$other getInst] getMaster] getName] eq $kind} {
                    set box [$term getBBox]
                    lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                        [expr {([$box yMin] + [$box yMax]) / 2}] $term [$other getInst]]
                }
            }
        }
        set pins [lsort -integer -index 0 [lsort -integer -index 1 $pins]]
        for {set first 0} {$first < [llength $pins]} {incr first 8} {
            set run [lrange $pins $first [expr {$first + 7}]]
            lassign [lindex $run [expr {[llength $run] / 2}]] x y - keep
            set net [[lindex [$keep getITerms] 0] getNet]
            foreach term [$keep getITerms] {
                if {[$term isOutputSignal]} {
                    set net [$term getNet]
                }
            }
            foreach pin $run {
                lassign $pin - - term tie
                if {$tie eq $keep} {
                    continue
                }
                set old [$term getNet]
                $term disconnect
                $term connect $net
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $old
                incr removed
            }
            set box [$keep getBBox]
            $keep setLocation [expr {$x - ([$box xMax] - [$box xMin]) / 2}] [$box yMin]
            incr shared
        }
    }
}
puts "ties: $removed tie cells of the banks removed, $shared shared by runs of up to eight pins"

# setup repair before the tree
# The stock placement repairs only slew and load, which leaves long unbuffered wires on paths between
# the packer and the banks. They are buffered here so that the placed design is judged with them.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05
detailed_placement
estimate_parasitics -placement

write_def $::env(RESULTS_DIR)/3_place.def
