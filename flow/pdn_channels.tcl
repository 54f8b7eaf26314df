# no rail vias in the mouths of the pin channels
# A rail via stack takes a horizontal track a row on every layer it passes, so each stripe that crosses a
# pin channel narrows it by about one track a row. In the mouth zone all of the channel's wires have
# joined, and the global route overflowed at the stripes there wherever they stood (runs 110 to 117).
# The stacks and their pads go from the zone and from the halo and fan beyond the mouth. The channel's
# rails are fed by the stripes further in and in the central channel.
set mouth_reach [expr {[info exists ::env(DSF_MOUTH_ZONE)] ? $::env(DSF_MOUTH_ZONE) + 10.0 : 250.0}]
set mouth_out [expr {([info exists ::env(DSF_MOUTH_HALO)] ? $::env(DSF_MOUTH_HALO) : 14.4) \
    + ([info exists ::env(DSF_MOUTH_FAN)] ? $::env(DSF_MOUTH_FAN) : 28.8)}]
set sram_master [expr {[info exists ::env(DSF_MACRO)] ? $::env(DSF_MACRO) : "RM_IHPSG13_1P_256x64_c2_bm_bist"}]
set block [ord::get_db_block]
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set reach [ord::microns_to_dbu $mouth_reach]
set out [ord::microns_to_dbu $mouth_out]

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

# the gaps between the banks of a column, from the reach inside the inner edge to the fan outside it
set regions {}
dict for {side banks} $columns {
    set banks [lsort -integer -index 0 $banks]
    for {set i 0} {$i + 1 < [llength $banks]} {incr i} {
        lassign [lindex $banks $i] - bottom left right
        set top [lindex $banks [expr {$i + 1}] 0]
        if {$side eq "west"} {
            lappend regions [list [expr {$right - $reach}] $bottom [expr {$right + $out}] $top]
        } else {
            lappend regions [list [expr {$left - $out}] $bottom [expr {$left + $reach}] $top]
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
            if {![$box isVia] && [[$box getTechLayer] getName] in {Metal1 TopMetal1}} {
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
puts [format "pdn_channels: %d via and pad shapes taken out from %.1f um inside to %.1f um outside the channel mouths" \
    $removed $mouth_reach $mouth_out]
