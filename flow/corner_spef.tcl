source [file join [file dirname [info script]] cut_resistance.tcl]

read_db $::env(SPEF_ODB)

# the sign-off's extraction: the kit's rules and cut resistance, one pass at nominal
set_cut_resistance
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
set prefix $::env(SPEF_PREFIX)
write_spef ${prefix}_typ.spef

# The slow and fast corners take max and min RC as the sign-off does, capacitance scaled by 1.12 and 0.88
# through the file's capacitance unit, resistance unchanged.
set channel [open ${prefix}_typ.spef]
set text [read $channel]
close $channel
if {[regsub -all -line {^\*C_UNIT 1 PF$} $text {} -] != 1} {
    error "corner spef: expected one '*C_UNIT 1 PF' line in ${prefix}_typ.spef"
}
foreach {corner scale} {slow 1.12 fast 0.88} {
    regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled
    set channel [open ${prefix}_$corner.spef w]
    puts -nonewline $channel $scaled
    close $channel
}
puts "corner spef: ${prefix}_slow.spef, _typ.spef and _fast.spef"
