# The derivative's outline by the base's rule (flow/outline_rule.tcl): 400 rows by 4,725 sites in a die
# of 2,320.80 x 1,547.28 um, 0.12 um off 3:2. Run 119, on 399 rows, routed 727,415 um2 of standard cells
# without fill, spares included, which fill 399 rows to 56.37%; 400 rows hold them at 56.23%, and the
# die of 3,590,927 um2 is within the limits.
# The margins are 55 sites across, 4.32 um wider than the base's: with the base's, the upright route
# past the west column overflowed beside the lower channel (run 118). The bottom margin is five rows
# (45 tracks) and the top one 39 tracks, so that the rows start at the core's edge.
set ::env(OUTLINE_MARGIN_SITES) 55
set ::env(OUTLINE_MARGIN_BOTTOM_TRACKS) 45
set ::env(OUTLINE_MARGIN_TOP_TRACKS) 39
set ::env(OUTLINE_ROWS) 400
set ::env(OUTLINE_SITES) 4725
set ::env(OUTLINE_CELL_AREA) 727415.0
set ::env(OUTLINE_CELL_RUN) "run 119"
set ::env(OUTLINE_LIMITS) [file join [file dirname [info script]] .. .. signoff dsf_deep.limits.toml]
source [file join [file dirname [info script]] .. outline.tcl]
