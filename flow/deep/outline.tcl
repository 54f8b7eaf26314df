# The derivative's outline by the base's rule (flow/outline_rule.tcl): 400 rows by 4,726 sites in a die
# of 2,321.28 x 1,547.28 um, 0.36 um off 3:2, 3,591,670 um2, within the limits. Run 128, on 4,725 sites,
# routed 728,794 um2 of standard cells without fill, spares included, and its ECO revision 729,859 um2,
# 56.30%, 29 um2 over the band; the one more site gives the core 726 um2 more and holds run 128's cells
# at 56.26%.
# The margins are 55 sites across, 4.32 um wider than the base's: with the base's, the upright route
# past the west column overflowed beside the lower channel (run 118). The bottom margin is five rows
# (45 tracks) and the top one 39 tracks, so that the rows start at the core's edge.
set ::env(OUTLINE_MARGIN_SITES) 55
set ::env(OUTLINE_MARGIN_BOTTOM_TRACKS) 45
set ::env(OUTLINE_MARGIN_TOP_TRACKS) 39
set ::env(OUTLINE_ROWS) 400
set ::env(OUTLINE_SITES) 4726
set ::env(OUTLINE_CELL_AREA) 728794.0
set ::env(OUTLINE_CELL_RUN) "run 128"
set ::env(OUTLINE_LIMITS) [file join [file dirname [info script]] .. .. signoff dsf_deep.limits.toml]
source [file join [file dirname [info script]] .. outline.tcl]
