source [file join [file dirname [info script]] .. floorplan.tcl]

# stream and write-channel pins two rows or more below the placed bottom banks
set bank_bottom ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set bottom [ord::dbu_to_microns [[$inst getBBox] yMin]]
        if {$bank_bottom eq "" || $bottom < $bank_bottom} {
            set bank_bottom $bottom
        }
    }
}
set highest 0.0
foreach port [$block getBTerms] {
    if {[regexp {^(s_axis_|wch_)} [$port getName]]} {
        set box [$port getBBox]
        set highest [expr {max($highest, [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]])}]
    }
}
if {$highest > $bank_bottom - 2 * $row_height + 0.01} {
    error [format "floorplan: stream pins reach %.2f um, less than two rows below the bottom banks at %.2f um" \
        $highest $bank_bottom]
}
puts [format "floorplan: stream pins up to %.2f um, bottom banks at %.2f um" $highest $bank_bottom]
