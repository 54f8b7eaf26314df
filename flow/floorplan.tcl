set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set row_height 3.78
set site_width 0.48
set sram_master [expr {[info exists ::env(DSF_MACRO)] ? $::env(DSF_MACRO) : "RM_IHPSG13_1P_256x64_c2_bm_bist"}]

# banks in name order
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        lappend macros [list [$inst getName] $inst]
    }
}
set macros [lsort -dictionary -index 0 $macros]
if {[llength $macros] != 8} {
    error "floorplan: expected 8 SRAM banks, found [llength $macros]"
}
set macro_width [ord::dbu_to_microns [[[lindex $macros 0 1] getMaster] getWidth]]
set macro_height [ord::dbu_to_microns [[[lindex $macros 0 1] getMaster] getHeight]]

# stack of two facing pairs, centred between the strips
set channel_rows [expr {[info exists ::env(DSF_CHANNEL_ROWS)] ? $::env(DSF_CHANNEL_ROWS) : 22}]
set channel [expr {$channel_rows * $row_height}]
set back_gap_rows [expr {[info exists ::env(DSF_BACK_GAP_ROWS)] ? $::env(DSF_BACK_GAP_ROWS) : 2}]
set back_gap [expr {$back_gap_rows * $row_height}]
set stack_height [expr {4 * $macro_height + 2 * $channel + $back_gap}]
set stack_bottom [expr {$core_bottom + $row_height * round(($core_top - $core_bottom - $stack_height) / 2 / $row_height)}]
set stack_top [expr {$stack_bottom + $stack_height}]
set west_x $core_left
set east_x [expr {$core_left + $site_width * floor(($core_right - $core_left - $macro_width) / $site_width)}]

# macro levels from the top: pins down, channel A, pins up, gap, pins down, channel B, pins up
set levels [list \
    [expr {$stack_top - $macro_height}] down \
    [expr {$stack_top - 2 * $macro_height - $channel}] up \
    [expr {$stack_bottom + $macro_height + $channel}] down \
    $stack_bottom up]

# the east column is the mirror image of the west one
set orientations {west,down R0 west,up MX east,down MY east,up R180}
set halo 4.8
set faces {}
set index 0
foreach entry $macros {
    lassign $entry name inst
    set side [expr {$index < 4 ? "west" : "east"}]
    set x [expr {$side eq "west" ? $west_x : $east_x}]
    set y [lindex $levels [expr {2 * ($index % 4)}]]
    set facing [lindex $levels [expr {2 * ($index % 4) + 1}]]
    place_macro -macro_name $name -location [list $x $y] -orientation [dict get $orientations $side,$facing] -exact
    $inst setPlacementStatus FIRM
    lappend faces $inst $facing

    # keep-outs: a row along the pin edge for pin access, a halo on the channel side
    # The halo reaches two rows past the macro's top and bottom. A cell at the corner, beside the
    # end of the pin-edge keep-out, left too little p-well between its n-well and the bank's (NW.b1).
    if {$facing eq "down"} {
        create_blockage -region [list $x [expr {$y - $row_height}] [expr {$x + $macro_width}] $y]
    } else {
        create_blockage -region [list $x [expr {$y + $macro_height}] [expr {$x + $macro_width}] [expr {$y + $macro_height + $row_height}]]
    }
    if {$side eq "west"} {
        create_blockage -region [list [expr {$x + $macro_width}] [expr {$y - 2 * $row_height}] \
            [expr {$x + $macro_width + $halo}] [expr {$y + $macro_height + 2 * $row_height}]]
    } else {
        create_blockage -region [list [expr {$x - $halo}] [expr {$y - 2 * $row_height}] \
            $x [expr {$y + $macro_height + 2 * $row_height}]]
    }
    incr index
}

# wider halo across the channel mouths
# The 7.2 um gcell at each column's inner edge is half macro, and it carries the read wires that pass the
# bank corners. Cells placed in it at the mouth took the last tracks there (run 31). Across the mouths the
# halo is three gcells wide, since on release 1.1's narrower central channel the gcells just beyond a
# 4.8 um halo were the ones over capacity (run 40).
set mouth_halo [expr {[info exists ::env(DSF_MOUTH_HALO)] ? $::env(DSF_MOUTH_HALO) : 14.4}]
foreach channel_bottom [list [expr {$stack_top - $macro_height - $channel}] [expr {$stack_bottom + $macro_height}]] {
    set top [expr {$channel_bottom + $channel}]
    create_blockage -region [list [expr {$west_x + $macro_width}] $channel_bottom [expr {$west_x + $macro_width + $mouth_halo}] $top]
    create_blockage -region [list [expr {$east_x - $mouth_halo}] $channel_bottom $east_x $top]
}

# thinner placement beyond the halo, where the mouth's wires fan into the central channel
# The read-data multiplexers of the two banks gather at the halo's edge, and after the global route's
# repairs the gcells just beyond it were the ones over capacity at the west lower mouth (run 86: 6
# edges, one track each, at x 828 to 842 um). The next 28.8 um, four gcells, are held to 30%.
set fan [expr {[info exists ::env(DSF_MOUTH_FAN)] ? $::env(DSF_MOUTH_FAN) : 28.8}]
foreach channel_bottom [list [expr {$stack_top - $macro_height - $channel}] [expr {$stack_bottom + $macro_height}]] {
    set top [expr {$channel_bottom + $channel}]
    set inner [expr {$west_x + $macro_width + $mouth_halo}]
    create_blockage -region [list $inner $channel_bottom [expr {$inner + $fan}] $top] -max_density 30
    set inner [expr {$east_x - $mouth_halo}]
    create_blockage -region [list [expr {$inner - $fan}] $channel_bottom $inner $top] -max_density 30
}

# nothing between the backs of the two pairs
foreach x [list $west_x $east_x] {
    set gap_bottom [expr {$stack_bottom + 2 * $macro_height + $channel}]
    create_blockage -region [list $x $gap_bottom [expr {$x + $macro_width}] [expr {$gap_bottom + $back_gap}]]
}

# thin placement at the inner mouths of the pin channels
# Each mouth carries some 260 data, address and enable wires of two banks into the central channel, which
# overflowed the global route wherever logic was packed into the inner 100 um of a channel (run 10). The
# zone is held to 10%, half of release 1.1's figure. It reaches 240 um into the channel, where 160 um
# left 53 gcell edges over at the west lower mouth on the 347-row core (run 65, 23 at 240 um in run 64).
set mouth [expr {[info exists ::env(DSF_MOUTH_ZONE)] ? $::env(DSF_MOUTH_ZONE) : 240.0}]
set channel_a [expr {$stack_top - $macro_height - $channel}]
set channel_b [expr {$stack_bottom + $macro_height}]
# The five rows along each pin edge, with the keep-out and the fixed read registers, are left out.
foreach channel_bottom [list $channel_a $channel_b] {
    set bottom [expr {$channel_bottom + 5 * $row_height}]
    set top [expr {$channel_bottom + $channel - 5 * $row_height}]
    create_blockage -region [list [expr {$west_x + $macro_width - $mouth}] $bottom [expr {$west_x + $macro_width}] $top] -max_density 10
    create_blockage -region [list $east_x $bottom [expr {$east_x + $mouth}] $top] -max_density 10
}

# read registers in the pin channel under their A_DOUT pins, two rows beyond the keep-out row
# The macro's A_DOUT load limit reads 6.4e-14 pF, which no wire meets, so repair would put a buffer on
# every bit. The nets are left alone instead, and the register sits a few microns from its pin.
set row_orients {}
foreach row [$block getRows] {
    dict set row_orients [lindex [$row getOrigin] 1] [$row getOrient]
}
set placed 0
foreach {inst facing} $faces {
    set edge [expr {$facing eq "down" ? [ord::dbu_to_microns [[$inst getBBox] yMin]] : [ord::dbu_to_microns [[$inst getBBox] yMax]]}]
    if {$facing eq "down"} {
        set first [expr {$core_bottom + $row_height * (floor(($edge - $core_bottom) / $row_height) - 3)}]
        set second [expr {$first - $row_height}]
    } else {
        set first [expr {$core_bottom + $row_height * (ceil(($edge - $core_bottom) / $row_height) + 1)}]
        set second [expr {$first + $row_height}]
    }
    foreach term [$inst getITerms] {
        if {![regexp {^A_DOUT\[(\d+)\]$} [[$term getMTerm] getName] -> bit] || [$term getNet] eq "NULL"} {
            continue
        }
        set net [$term getNet]
        foreach sink [$net getITerms] {
            set register [$sink getInst]
            if {$register eq $inst || ![string match sg13g2_*df* [[$register getMaster] getName]]} {
                continue
            }
            set width [ord::dbu_to_microns [[$register getMaster] getWidth]]
            set pin_x [ord::dbu_to_microns [expr {([[$term getBBox] xMin] + [[$term getBBox] xMax]) / 2}]]
            set x [expr {$core_left + $site_width * round(($pin_x - $width / 2 - $core_left) / $site_width)}]
            set y [expr {$bit % 2 ? $second : $first}]
            $register setOrient [dict get $row_orients [ord::microns_to_dbu $y]]
            $register setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
            $register setPlacementStatus FIRM
            incr placed
        }
        set_dont_touch $net
    }
}
puts "floorplan: $placed read registers placed at their pins"

source [file join [file dirname [info script]] port_registers.tcl]

# Repair gives slack beyond its margins back as smaller cells and fewer buffers, so that the outline at
# 56% holds the cells (floorplan document, section Area recovery).
source $::env(REPAIR_AREA_HOOK)
