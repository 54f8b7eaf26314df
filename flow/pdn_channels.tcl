# no rail vias near the mouths of the pin channels
# A rail via stack takes a horizontal track a row on every layer it passes, so each stripe that crosses a
# pin channel narrows it by about one track a row. Near the mouth all of the channel's wires have joined,
# and the global route overflowed at the stripe nearest each west mouth wherever that stripe stood
# (runs 110 to 115). The channel's rails run on into the central channel and are fed there and by the
# stripes further in.
set mouth_reach [expr {[info exists ::env(DSF_MOUTH_VIA_FREE)] ? $::env(DSF_MOUTH_VIA_FREE) : 120.0}]
set sram_master [expr {[info exists ::env(DSF_MACRO)] ? $::env(DSF_MACRO) : "RM_IHPSG13_1P_256x64_c2_bm_bist"}]
set block [ord::get_db_block]
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set reach [ord::microns_to_dbu $mouth_reach]

# banks of each column, bottom to top
set columns [dict create west {} east {}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    set box [$inst getBBox]
    set side [expr {[$box xMin] < $middle ? "west" : "east"}]
    dict lappend columns $side [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
}

# the gaps between the banks of a column, within the reach of the inner edge
set regions {}
dict for {side banks} $columns {
    set banks [lsort -integer -index 0 $banks]
    for {set i 0} {$i + 1 < [llength $banks]} {incr i} {
        lassign [lindex $banks $i] - bottom left right
        set top [lindex $banks [expr {$i + 1}] 0]
        if {$side eq "west"} {
            lappend regions [list [expr {$right - $reach}] $bottom $right $top]
        } else {
            lappend regions [list $left $bottom [expr {$left + $reach}] $top]
        }
    }
}
if {[llength $regions] != 6} {
    error "pdn_channels: expected three gaps in each of two columns, found [llength $regions]"
}

set removed 0
foreach name {VDD VSS} {
    foreach wire [[$block findNet $name] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} {
                continue
            }
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            foreach region $regions {
                lassign $region x0 y0 x1 y1
                if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                    odb::dbSBox_destroy $box
                    incr removed
                    break
                }
            }
        }
    }
}
puts [format "pdn_channels: %d rail vias taken out within %.1f um of the channel mouths" $removed $mouth_reach]
