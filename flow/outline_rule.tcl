# The outline rule of the floorplan document (section Outline): a 3:2 die around a core on the site grid at 56%
# utilisation, inside the specification's die area goal. The core is given by its row and site counts;
# the utilisation is predicted from a standard-cell area that names the run it comes from.

namespace eval outline {
    variable site_width 0.48
    variable row_height 3.78
    # The margins hold the die within one site of 3:2 and keep the core on the 0.48 um and 0.42 um track
    # grids. The bottom margin is a whole number of rows, since the rows start on the die's row grid: a
    # 42-track margin left the derivative's core a row short (run 119). The bottom margin of three rows
    # keeps the banks of the 350-row core where they stood against the 7.2 um gcells on the 348-row one,
    # since the pin channels overflowed at their mouths with the stack 2.52 um higher (run 110). The
    # columns stand at the core's west and east edges, so the width margin is the only upright route
    # past the banks on those sides; it overflowed at 15 um (run 11).
    variable margin_x [expr {47 * 0.48}]
    variable margin_bottom [expr {27 * 0.42}]
    variable margin_top [expr {38 * 0.42}]
    # a derivative's own margins, in sites and horizontal tracks
    if {[info exists ::env(OUTLINE_MARGIN_SITES)]} {
        set margin_x [expr {$::env(OUTLINE_MARGIN_SITES) * 0.48}]
        set margin_bottom [expr {$::env(OUTLINE_MARGIN_BOTTOM_TRACKS) * 0.42}]
        set margin_top [expr {$::env(OUTLINE_MARGIN_TOP_TRACKS) * 0.42}]
    }
    variable utilisation 56.0
    variable utilisation_tolerance 0.3
}

# the die area goal of a limits file
proc outline::die_goal {limits} {
    set figure ""
    set channel [open $limits]
    set text [read $channel]
    close $channel
    foreach line [split $text "\n"] {
        regexp {^figure = "([^"]+)"} $line - figure
        if {$figure eq "die_area_um2" && [regexp {^max = ([0-9.]+)} $line - goal]} {
            return $goal
        }
    }
    error "outline: no die_area_um2 goal in $limits"
}

# Builds the outline from rows and sites and checks it against the rule. Returns a dict of the core,
# die and predicted utilisation; stops with every failed check named.
proc outline::build {rows sites cell_area cell_run macro_area die_goal} {
    variable site_width
    variable row_height
    variable margin_x
    variable margin_bottom
    variable margin_top
    variable utilisation
    variable utilisation_tolerance
    set core_width [expr {$sites * $site_width}]
    set core_height [expr {$rows * $row_height}]
    set die_width [expr {$core_width + 2 * $margin_x}]
    set die_height [expr {$core_height + $margin_bottom + $margin_top}]
    set die_area [expr {$die_width * $die_height}]
    set predicted [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
    set aspect [expr {$die_width - 1.5 * $die_height}]
    set failures {}
    # rows start on the die's row grid, so a bottom margin off it loses the core's top row
    set bottom_rows [expr {$margin_bottom / $row_height}]
    if {abs($bottom_rows - round($bottom_rows)) > 1e-6} {
        lappend failures [format "bottom margin %.2f um is not a whole number of rows, so the core holds %d rows, not %d" \
            $margin_bottom [expr {$rows - 1}] $rows]
    }
    # within one site of 3:2
    if {abs($aspect) > $site_width + 1e-6} {
        lappend failures [format "die %.2f x %.2f um (core %d rows by %d sites) is %.2f um off 3:2, more than one site" \
            $die_width $die_height $rows $sites $aspect]
    }
    if {$die_area > $die_goal} {
        lappend failures [format "die %.2f x %.2f um = %.0f um2 is over the goal of %.0f um2" \
            $die_width $die_height $die_area $die_goal]
    }
    if {abs($predicted - $utilisation) > $utilisation_tolerance} {
        lappend failures [format "utilisation %.2f%% predicted from %.0f um2 of cells (%s), outside %.1f%% within %.1f points" \
            $predicted $cell_area $cell_run $utilisation $utilisation_tolerance]
    }
    if {[llength $failures]} {
        error "outline: [join $failures {; }]"
    }
    return [dict create core_width $core_width core_height $core_height die_width $die_width \
        die_height $die_height die_area $die_area utilisation $predicted aspect $aspect]
}
