# The outline step's stops, each seen to fail on its own bad input (floorplan document, section
# Outline): the step's own outline passes, and each case below must stop on the named check alone.
# Run with tclsh from the repository's root; the macro area comes from the SRAM's LEF, the goal from
# the limits file.
source flow/outline_rule.tcl

set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set macro [expr {[info exists ::env(STOPS_MACRO)] ? $::env(STOPS_MACRO) : "RM_IHPSG13_1P_256x64_c2_bm_bist"}]
set lef [file join $flow_home platforms ihp-sg13g2 lef $macro.lef]
set channel [open $lef]
set text [read $channel]
close $channel
if {![regexp {SIZE ([0-9.]+) BY ([0-9.]+)} $text - width height]} {
    puts "FAIL outline_stops no SIZE in $lef"
    exit 1
}
set macro_area [expr {8 * $width * $height}]
set goal [outline::die_goal [expr {[info exists ::env(STOPS_LIMITS)] ? $::env(STOPS_LIMITS) : "signoff/dsf.limits.toml"}]]

# name, rows, sites, cell area, its run, the check that must stop it (empty: must pass)
set cases {
    {"planned core" 350 4126 724780.0 "run 122" ""}
    {"aspect off by two sites" 350 4124 724780.0 "run 122" "off 3:2"}
    {"348 rows at 3:2" 348 4102 724780.0 "run 122" "utilisation"}
    {"release 1.4's cell figure" 350 4126 712143.0 "run 71" "utilisation"}
    {"die over the goal" 351 4138 724780.0 "run 122" "over the goal"}
}
if {[info exists ::env(STOPS_CASES)]} {
    set cases $::env(STOPS_CASES)
}
set status 0
foreach case $cases {
    lassign $case name rows sites cells run expected
    set failed [catch {outline::build $rows $sites $cells $run $macro_area $goal} result]
    set checks [expr {$failed ? [llength [split $result ";"]] : 0}]
    if {$expected eq "" && !$failed} {
        puts [format "pass %s: %d x %d, die %.0f um2, %.2f%%" $name $rows $sites \
            [dict get $result die_area] [dict get $result utilisation]]
    } elseif {$expected ne "" && $failed && $checks == 1 && [string first $expected $result] >= 0} {
        puts "pass $name stops: $result"
    } else {
        puts "FAIL $name: expected [expr {$expected eq {} ? {no stop} : "a stop on '$expected' alone"}], got: $result"
        set status 1
    }
}
puts [expr {$status ? "FAIL outline_stops" : "pass outline_stops"}]
exit $status
