# The derivative's outline by the base's rule (flow/outline_rule.tcl): 400 rows by 4,725 sites in a die
# of 2,320.80 x 1,547.28 um, 0.12 um off 3:2. Trial run 91, on 398 rows, routed 724,777 um2 of standard
# cells without fill, spares included, which fill 398 rows to 56.72% and 399 rows to 56.44%; 400 rows
# hold them at 56.15%, and the die of 3,590,927 um2 is within the limits.
# The margins are 55 sites and 42 tracks, 4.32 um wider than the base's across: with the base's, the
# upright route past the west column overflowed beside the lower channel (run 118).
set ::env(OUTLINE_MARGIN_SITES) 55
set ::env(OUTLINE_MARGIN_TRACKS) 42
set ::env(OUTLINE_ROWS) 400
set ::env(OUTLINE_SITES) 4725
set ::env(OUTLINE_CELL_AREA) 724777.0
set ::env(OUTLINE_CELL_RUN) "run 91"
set ::env(OUTLINE_LIMITS) [file join [file dirname [info script]] .. .. signoff dsf_deep.limits.toml]
source [file join [file dirname [info script]] .. outline.tcl]
