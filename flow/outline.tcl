# The outline: 350 rows by 4,126 sites, the core on the site grid that holds release 1.10's routed
# cells at 56% in a die within one site of 3:2 (floorplan document, section Outline). The step stops before placement
# unless the die is within one site of 3:2, the die is within the specification's goal, and the
# utilisation predicted from the named cell area is 56.0% within 0.3 points.
source [file join [file dirname [info script]] outline_rule.tcl]

set rows 350
set sites 4126
# standard cells of the routed base of run 122 without fill, spares included
set cell_area 724780.0
set cell_run "run 122"
set limits [file join [file dirname [info script]] .. signoff dsf.limits.toml]
# a derivative's own outline, from its own trial and limits
if {[info exists ::env(OUTLINE_ROWS)]} {
    set rows $::env(OUTLINE_ROWS)
    set sites $::env(OUTLINE_SITES)
    set cell_area $::env(OUTLINE_CELL_AREA)
    set cell_run $::env(OUTLINE_CELL_RUN)
    set limits $::env(OUTLINE_LIMITS)
}

set block [ord::get_db_block]
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
}
set outline [outline::build $rows $sites $cell_area $cell_run $macro_area [outline::die_goal $limits]]

dict with outline {
    set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
    set ::env(CORE_AREA) [list $outline::margin_x $outline::margin_bottom \
        [expr {$outline::margin_x + $core_width}] [expr {$outline::margin_bottom + $core_height}]]
    puts [format "outline: %d rows by %d sites, core %.2f x %.2f um, die %.2f x %.2f um = %.0f um2 (%.2f um off 3:2)" \
        $rows $sites $core_width $core_height $die_width $die_height $die_area $aspect]
    puts [format "outline: macros %.0f um2, cells %.0f um2 (%s), predicted utilisation %.2f%%" \
        $macro_area $cell_area $cell_run $utilisation]
}
