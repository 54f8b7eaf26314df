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
    {"planned core" 348 4111 712143.0 "run 71" ""}
    {"aspect off by two sites" 348 4109 712143.0 "run 71" "off 3:2"}
    {"release 1.3's cell figure" 348 4111 729057.0 "run 56" "utilisation"}
    {"die over the goal" 350 4135 729057.0 "run 56" "over the goal"}
    {"347 rows at 3:2" 347 4099 712143.0 "run 71" "utilisation"}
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
