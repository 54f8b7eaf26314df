set block [ord::get_db_block]
set utilisation 0.56

# standard cells of the routed layout of run 40, without fill, and the spare groups
# The outline is frozen on this measured figure, so that the final layout lands near 56%. It was run 19's
# 731,601 um2 until release 1.0 and run 39's 685,014 um2 in release 1.1 (one clock gate for each enable
# and a tree of 1,146 cells in place of 3,105). Run 40 routed 691,980 um2, and the spares add 15,600.
set cell_area [expr {691980.0 + 15600.0}]

# macros
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
}
set core_area [expr {($cell_area + $macro_area) / $utilisation}]

# 3:2 core on the site and row grid
set site_width 0.48
set row_height 3.78
set core_width [expr {$site_width * round(sqrt(1.5 * $core_area) / $site_width)}]
set core_height [expr {$row_height * round($core_width / 1.5 / $row_height)}]
# The columns stand at the core's west and east edges, so the die margin beside them is the only upright
# route past the banks on those sides. It is twice the height margin because it overflowed at 15 um (run 11).
set margin_x [expr {64 * $site_width}]
set margin_y [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height]
