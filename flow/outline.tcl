set block [ord::get_db_block]
set utilisation 0.56

# cell and macro area of the synthesized netlist
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    set twin [[ord::get_db] findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
    if {[$master getName] ne [$twin getName]} {
        set twin_area [expr {[ord::dbu_to_microns [$twin getWidth]] * [ord::dbu_to_microns [$twin getHeight]]}]
        set scan_area [expr {$scan_area + $twin_area - $area}]
    }
}

# the tree, hold buffers and repair add about a fifth to the scan netlist
set final_area [expr {($cell_area + $scan_area) * 1.20}]
set core_area [expr {($final_area + $macro_area) / $utilisation}]

# 3:2 core on the site and row grid
set site_width 0.48
set row_height 3.78
set core_width [expr {$site_width * round(sqrt(1.5 * $core_area) / $site_width)}]
set core_height [expr {$row_height * round($core_width / 1.5 / $row_height)}]
set margin_x [expr {32 * $site_width}]
set margin_y [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "outline: cells %.0f um2, scan swap %.0f um2, expected %.0f um2, macros %.0f um2, core %.2f x %.2f um" \
    $cell_area $scan_area $final_area $macro_area $core_width $core_height]
