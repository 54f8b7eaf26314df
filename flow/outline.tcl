set block [ord::get_db_block]
set utilisation 0.56

# standard cells of the routed layout, without fill, and the spare groups
# The die may not exceed the specification's goal, which leaves at most 347 rows at 3:2. The figure
# below is the standard-cell area that fills that core to 56.0%. The 6.25 ns trial with every area
# lever (run 64) routed 703,700 um2 and the spares 15,600 um2, which would need a die over the goal, so
# the outline is the goal's and the utilisation lands above 56% (floorplan document, section Outline).
set cell_area [expr {686000.0 + 15600.0}]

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

# die against the specification's goal, before anything is placed
set limits [file join [file dirname [info script]] .. signoff dsf.limits.toml]
set die_goal ""
set figure ""
foreach line [split [read [open $limits]] "\n"] {
    regexp {^figure = "([^"]+)"} $line - figure
    if {$figure eq "die_area_um2" && [regexp {^max = ([0-9.]+)} $line - die_goal]} {
        break
    }
}
if {$die_goal eq ""} {
    error "outline: no die_area_um2 goal in $limits"
}
set die_area [expr {$die_width * $die_height}]
if {$die_area > $die_goal} {
    error [format "outline: die %.0f um2 is over the goal of %.0f um2" $die_area $die_goal]
}
puts [format "outline: die %.0f um2 within the goal of %.0f um2, %d rows" $die_area $die_goal \
    [expr {round($core_height / $row_height)}]]
