# hooks are sourced inside a procedure, and the procedures below share these
global row_height site_width core_left core_bottom core_right core_top obstacles row_orients tie_fanout
set block [ord::get_db_block]
set row_height 3.78
set site_width 0.48

if {[$block findInst spare_0_flop] ne "NULL"} {
    error "spares: the spare cells are already placed"
}

set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# group contents, in two rows
# Every input is tied low, the flop's reset too, so that it holds 0. Outputs stay open. The antenna
# diode and the delay cell are there for a metal-only change, which can add no cell.
set group_rows {
    {sg13g2_sdfrbpq_1 flop} {sg13g2_tielo tie_0} {sg13g2_a21oi_1 a21oi} {sg13g2_nand2_1 nand2_0}
    {sg13g2_nor2_1 nor2_0} {sg13g2_inv_1 inv_0} {sg13g2_o21ai_1 o21ai} {sg13g2_antennanp diode}
    {sg13g2_tielo tie_1} {sg13g2_buf_8 buf} {sg13g2_mux2_1 mux2} {sg13g2_xor2_1 xor2}
    {sg13g2_dlygate4sd3_1 delay} {sg13g2_nand2_1 nand2_1} {sg13g2_nor2_1 nor2_1} {sg13g2_inv_1 inv_1}
    {sg13g2_tielo tie_2} {sg13g2_tielo tie_3}
}
# extra buffers beside the cells that a late change of the urgent flag and the STATUS read would use
set reserve_rows {{sg13g2_buf_4 buf_0} {sg13g2_buf_4 buf_1} {sg13g2_tielo tie_0}}
set tie_fanout 7

# obstacles: macros with their halos, blockages, fixed cells
proc spare_box {x0 y0 x1 y1} {
    return [list $x0 $y0 $x1 $y1]
}
set obstacles {}
foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    if {$status ni {FIRM FIXED LOCKED COVER}} {
        continue
    }
    set box [$inst getBBox]
    set margin [expr {[[$inst getMaster] isBlock] ? 10.0 : 0.0}]
    lappend obstacles [spare_box [expr {[ord::dbu_to_microns [$box xMin]] - $margin}] \
        [expr {[ord::dbu_to_microns [$box yMin]] - $margin}] [expr {[ord::dbu_to_microns [$box xMax]] + $margin}] \
        [expr {[ord::dbu_to_microns [$box yMax]] + $margin}]]
}
# Partial blockages count too: the placement check refuses a fixed cell under one.
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [spare_box [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# macro columns
set macro_left {}
set macro_right {}
set macro_levels {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_left [ord::dbu_to_microns [$box xMin]]
        lappend macro_right [ord::dbu_to_microns [$box xMax]]
        lappend macro_levels [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]
    }
}
set west_inner [tcl::mathfunc::min {*}$macro_right]
set east_inner [tcl::mathfunc::max {*}$macro_left]
set levels [lsort -real -unique $macro_levels]
set stack_bottom [lindex $levels 0]
set stack_top [lindex $levels end]
# pin channels: the gaps of more than ten rows between macro levels
set channels {}
for {set i 1} {$i < [llength $levels] - 1} {incr i 2} {
    set low [lindex $levels $i]
    set high [lindex $levels [expr {$i + 1}]]
    if {$high - $low > 10 * $row_height} {
        lappend channels [expr {($low + $high) / 2}]
    }
}

# grid no coarser than 200 um
# Rows follow the strips, the pin channels' centre lines and the central channel. The inner 160 um of
# each pin channel is left to the wires of its mouth.
set pitch_x 190.0
set columns {}
for {set x [expr {$core_left + $pitch_x / 2}]} {$x < $core_right - 30} {set x [expr {$x + $pitch_x}]} {
    lappend columns $x
}
set strip_rows [list [expr {$core_bottom + 90}] [expr {($core_bottom + 90 + $stack_bottom) / 2 + 10}] \
    [expr {($stack_top + $core_top - 90) / 2 - 10}] [expr {$core_top - 90}]]
set central_rows {}
set low [expr {$stack_bottom + 70}]
set count [expr {int(ceil(($stack_top - 70 - $low) / 170.0))}]
for {set i 0} {$i <= $count} {incr i} {
    lappend central_rows [expr {$low + $i * ($stack_top - 70 - $low) / $count}]
}
set targets {}
foreach x $columns {
    foreach y $strip_rows {
        lappend targets [list $x $y]
    }
    if {$x > $west_inner && $x < $east_inner} {
        foreach y $central_rows {
            lappend targets [list $x $y]
        }
    } elseif {$x < $west_inner - 160 - 30 || $x > $east_inner + 160} {
        foreach y $channels {
            lappend targets [list $x $y]
        }
    }
}

# denser around the arbiter, the framer's credit counters and the control registers (places of run 40e)
if {[info exists ::env(DSF_SPARE_PLACES)]} {
    lappend targets {*}$::env(DSF_SPARE_PLACES)
} else {
    lappend targets {880 760} {990 760} {880 870} {990 870} {960 990} {1060 1120} {960 1180} {1120 1180}
}

# reserves: beside the urgent flag, where the ECO places it (run 54e on the 160 MHz base; 945 968 in
# release 1.2), and under the read data registers
set reserves [expr {[info exists ::env(DSF_SPARE_RESERVES)] ? $::env(DSF_SPARE_RESERVES) : {{1030 815} {1085 1290}}}]

# first free spot for a box of width by two rows, searched outward from the target
proc spare_free {x0 y0 x1 y1} {
    foreach box $::spare_near {
        lassign $box a0 b0 a1 b1
        if {$x0 < $a1 && $x1 > $a0 && $y0 < $b1 && $y1 > $b0} {
            return 0
        }
    }
    return 1
}
proc spare_spot {x y width height} {
    set ::spare_near {}
    foreach box $::obstacles {
        lassign $box a0 b0 a1 b1
        if {$a1 > $x - 160 && $a0 < $x + 160 + $width && $b1 > $y - 160 && $b0 < $y + 160} {
            lappend ::spare_near $box
        }
    }
    set base_row [expr {round(($y - $::core_bottom) / $::row_height)}]
    for {set step 0} {$step < 40} {incr step} {
        foreach row [list [expr {$base_row + $step}] [expr {$base_row - $step}]] {
            set bottom [expr {$::core_bottom + $row * $::row_height}]
            if {$bottom < $::core_bottom || $bottom + $height * $::row_height > $::core_top} {
                continue
            }
            for {set shift 0} {$shift < 120} {incr shift 4} {
                foreach dx [list $shift [expr {-$shift}]] {
                    set left [expr {$::core_left + $::site_width * round(($x + $dx - $width / 2 - $::core_left) / $::site_width)}]
                    if {$left < $::core_left || $left + $width > $::core_right} {
                        continue
                    }
                    if {[spare_free $left $bottom [expr {$left + $width}] [expr {$bottom + $height * $::row_height}]]} {
                        return [list $left $row]
                    }
                }
            }
        }
    }
    return {}
}

set row_orients {}
foreach row [$block getRows] {
    dict set row_orients [lindex [$row getOrigin] 1] [$row getOrient]
}

proc spare_group_rows {cells count} {
    set size [expr {int(ceil([llength $cells] / double($count)))}]
    set rows {}
    for {set i 0} {$i < $count} {incr i} {
        lappend rows [lrange $cells [expr {$i * $size}] [expr {($i + 1) * $size - 1}]]
    }
    return $rows
}
proc spare_rows_width {rows} {
    set widths {}
    foreach part $rows {
        set width 0.0
        foreach entry $part {
            set width [expr {$width + [ord::dbu_to_microns [[[ord::get_db] findMaster [lindex $entry 0]] getWidth]]}]
        }
        lappend widths $width
    }
    return [expr {[tcl::mathfunc::max {*}$widths] + 2 * $::site_width}]
}

# A group stands in two rows, or in one where the pin channels' register rows leave no two together.
proc spare_place {prefix cells x y} {
    set block [ord::get_db_block]
    set spot {}
    foreach count {2 1} {
        set rows [spare_group_rows $cells $count]
        set width [spare_rows_width $rows]
        set spot [spare_spot $x $y $width $count]
        if {$spot ne ""} {
            break
        }
    }
    if {$spot eq ""} {
        error "spares: no room for $prefix near $x $y"
    }
    lassign $spot left row
    set placed {}
    foreach part $rows offset {0 1} {
        if {$part eq ""} {
            continue
        }
        set y [expr {$::core_bottom + ($row + $offset) * $::row_height}]
        set cursor [expr {$left + $::site_width}]
        foreach entry $part {
            lassign $entry cell kind
            set master [[ord::get_db] findMaster $cell]
            set inst [odb::dbInst_create $block $master ${prefix}_$kind]
            $inst setOrient [dict get $::row_orients [ord::microns_to_dbu $y]]
            $inst setLocation [ord::microns_to_dbu $cursor] [ord::microns_to_dbu $y]
            $inst setPlacementStatus FIRM
            lappend placed $inst
            set cursor [expr {$cursor + [ord::dbu_to_microns [$master getWidth]]}]
        }
    }
    lappend ::obstacles [list $left [expr {$::core_bottom + $row * $::row_height}] [expr {$left + $width}] \
        [expr {$::core_bottom + ($row + [llength $rows]) * $::row_height}]]
    return $placed
}

# inputs to the group's tie cells, a few pins each
proc spare_tie {prefix insts} {
    set block [ord::get_db_block]
    set ties {}
    set loads {}
    foreach inst $insts {
        set cell [[$inst getMaster] getName]
        if {$cell eq "sg13g2_tielo"} {
            lappend ties $inst
            continue
        }
        foreach term [$inst getITerms] {
            set mterm [$term getMTerm]
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK} && $cell ne "sg13g2_antennanp"} {
                lappend loads $term
            }
        }
    }
    if {[llength $loads] > $::tie_fanout * [llength $ties]} {
        error "spares: $prefix has [llength $loads] inputs for [llength $ties] tie cells"
    }
    set index 0
    foreach tie $ties {
        set net [odb::dbNet_create $block ${prefix}_low_$index]
        [$tie findITerm L_LO] connect $net
        foreach term [lrange $loads [expr {$index * $::tie_fanout}] [expr {($index + 1) * $::tie_fanout - 1}]] {
            $term connect $net
        }
        $net setDoNotTouch 1
        incr index
    }
}

set group 0
set placed_cells 0
set spare_area 0.0
foreach target $targets {
    lassign $target x y
    set insts [spare_place spare_$group $group_rows $x $y]
    spare_tie spare_$group $insts
    incr group
    incr placed_cells [llength $insts]
}
set reserve 0
foreach target $reserves {
    lassign $target x y
    set insts [spare_place spare_reserve_$reserve $reserve_rows $x $y]
    spare_tie spare_reserve_$reserve $insts
    incr reserve
    incr placed_cells [llength $insts]
}

# gates and ties are held against repair; the flop stays free, since the tree builder stops on a held
# register
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
        continue
    }
    set spare_area [expr {$spare_area + [ord::dbu_to_microns [[$inst getMaster] getWidth]] * \
        [ord::dbu_to_microns [[$inst getMaster] getHeight]]}]
    if {![string match *_flop [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
puts [format "spares: %d groups and %d reserves, %d cells of %.0f um2" $group $reserve $placed_cells $spare_area]
