# Every tie net, the banks' and the flops' and the spares' alike, within the bound of 100 um
# (half-perimeter of its pins, floorplan document, section Tie cells).
read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set bound 100.0

set ties 0
set over {}
set longest 0.0
set longest_name ""
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_tie(hi|lo)$} [[$inst getMaster] getName]]} {
        continue
    }
    set net NULL
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            set net [$term getNet]
        }
    }
    if {$net eq "NULL"} {
        continue
    }
    incr ties
    set box [$net getTermBBox]
    set length [ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]]
    if {$length > $longest} {
        set longest $length
        set longest_name [$inst getName]
    }
    if {$length > $bound} {
        lappend over [list [$inst getName] $length [expr {[llength [$net getITerms]] - 1}]]
    }
}
if {$ties == 0} {
    puts "FAIL ties no tie cell with a net in the layout"
    exit 1
}
foreach tie [lrange [lsort -real -decreasing -index 1 $over] 0 9] {
    lassign $tie name length fanout
    puts [format "over: %s, %.1f um, %d pins" $name $length $fanout]
}
if {[llength $over]} {
    puts [format "FAIL ties %d of %d tie nets over %.0f um, longest %.1f um (%s)" \
        [llength $over] $ties $bound $longest $longest_name]
    exit 1
}
puts [format "pass ties %d tie nets, longest %.1f um (%s), bound %.0f um" $ties $longest $longest_name $bound]
