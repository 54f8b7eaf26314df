# shared ties on the banks' constant pins
# The floorplan's tie repair gives each of the 210 constant pins of a bank its own tie. Neighbouring
# pins of one value on a bank's edge share a tie here, eight at most (the library's fanout limit) and
# within 70 um along the edge, so that a tie net stays inside the 100 um bound of the floorplan
# document (section Tie cells). The nets are then held against later repair.

proc tie_pin_x {term} {
    set box [$term getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# the first free row beyond the pin edge's keep-out row
proc tie_row {term} {
    set row [ord::microns_to_dbu 3.78]
    set pin [$term getBBox]
    set bank [[$term getInst] getBBox]
    if {[$pin yMin] - [$bank yMin] < [$bank yMax] - [$pin yMax]} {
        return [expr {[$bank yMin] - 2 * $row}]
    }
    return [expr {[$bank yMax] + $row}]
}

set block [ord::get_db_block]
set span [ord::microns_to_dbu 70]
set ::tie_nets {}
set ties_before 0
set ties_after 0
foreach master {sg13g2_tiehi sg13g2_tielo} {
    set pins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master || [string match spare_* [$inst getName]]} {
            continue
        }
        set output NULL
        foreach term [$inst getITerms] {
            if {[$term isOutputSignal]} {
                set output [$term getNet]
            }
        }
        set loads [lmap term [$output getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
        if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} {
            continue
        }
        set term [lindex $loads 0]
        lappend pins [list [[$term getInst] getName] [tie_pin_x $term] $term $inst $output]
        incr ties_before
    }

    # groups along each bank's edge
    foreach bank [lsort -unique [lmap pin $pins {lindex $pin 0}]] {
        set along [lsort -integer -index 1 [lmap pin $pins {expr {[lindex $pin 0] eq $bank ? $pin : [continue]}}]]
        set groups {}
        set group {}
        foreach pin $along {
            if {[llength $group] == 8 || ([llength $group] > 0 && [lindex $pin 1] - [lindex $group 0 1] > $span)} {
                lappend groups $group
                set group {}
            }
            lappend group $pin
        }
        lappend groups $group

        foreach group $groups {
            lassign [lindex $group 0] - - - keeper net
            foreach pin [lrange $group 1 end] {
                lassign $pin - - term inst output
                $term disconnect
                $term connect $net
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $output
            }
            set middle [lindex $group [expr {[llength $group] / 2}] 1]
            set width [[$keeper getMaster] getWidth]
            set y [tie_row [lindex $group 0 2]]
            $keeper setLocation [expr {$middle - $width / 2}] $y
            $keeper setPlacementStatus PLACED
            lappend ::tie_nets $net
            incr ties_after
        }
    }
}
puts "ties: $ties_before ties on bank pins shared as $ties_after"
