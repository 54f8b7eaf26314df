set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(HANDOFF_CORNER)
set macro $::env(HANDOFF_MACRO)
set views [dict create \
    slow [list sg13g2_stdcell_slow_1p08V_125C ${macro}_slow_1p08V_125C] \
    fast [list sg13g2_stdcell_fast_1p32V_m40C ${macro}_fast_1p32V_m55C] \
    typ [list sg13g2_stdcell_typ_1p20V_25C ${macro}_typ_1p20V_25C]]
foreach view [dict get $views $corner] {
    read_liberty $platform/lib/$view.lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# the project's constraints as the sign-off reads them, with the layout's clock tree
set constraints $::env(HANDOFF_CONSTRAINTS)
if {[info exists ::env(HANDOFF_PERIOD)]} {
    set ::DSF_CORE_PERIOD $::env(HANDOFF_PERIOD)
}
set ::clock_tree_built 1
source $constraints

# what the constraints resolved on this layout
proc reference {words} {
    if {[llength $words] != 4 || [lindex $words 0] ne "-clock" || [lindex $words 2] ne "-reference_pin"} {
        error "handoff sdc: expected '-clock CLOCK -reference_pin PIN', got '$words'"
    }
    set pin [get_full_name [lindex $words 3]]
    set arrival [mean_clock_arrival [lindex $words 1]]
    return [list [lindex $words 1] $pin $arrival]
}
set references [dict create core_outside [reference $core_outside] cfg_outside [reference $cfg_outside]]
if {[llength $divider_gate] != 1} {
    error "handoff sdc: expected one divider clock gate"
}
set gate_name [get_full_name $divider_gate]

set channel [open $constraints]
set text [read $channel]
close $channel
set replaced [dict create]
proc swap {pattern replacement} {
    upvar text text replaced replaced
    dict set replaced $pattern [regsub -all -line -- $pattern $text $replacement text]
}

# the clock tree is built
swap {^if \{!\[info exists ::clock_tree_built\]\} \{\n    set ::clock_tree_built 0\n\}\n\n} {}
swap {^if \{\$::clock_tree_built\} \{\n    set_propagated_clock \[all_clocks\]\n\}$} {set_propagated_clock [all_clocks]}

# the grade's period as a number
if {[info exists ::env(HANDOFF_PERIOD)]} {
    swap {^# core_clk: the speed grade's period(?:[^\n]*\n)*?create_clock -name core_clk -period \$core_period} \
        "# core_clk, $::env(HANDOFF_GRADE) grade\ncreate_clock -name core_clk -period $::env(HANDOFF_PERIOD)"
}

# the divider's clock gate by its instance
swap {^set divider_gate \[get_cells -filter [^\n]*\nif \{\[llength \$divider_gate\] != 1\} \{\n[^\n]*\n\}$} \
    "set divider_gate \[get_cells {$gate_name}\]"

# budgets from the register clock pin that the sign-off's library picks on this layout at this corner
set lines {}
dict for {name found} $references {
    lassign $found clock pin arrival
    lappend lines "# $clock: mean arrival [format %.4f $arrival] ns at the $corner corner"
    lappend lines "set $name \[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
}
swap {^source /opt/signoff/sdc\.tcl\nset core_outside \[at_mean_arrival core_clk\]\nset cfg_outside \[at_mean_arrival cfg_clk\]$} \
    [string map {\\ \\\\ & \\&} [join $lines \n]]

dict for {pattern count} $replaced {
    if {$count != 1} {
        error "handoff sdc: '$pattern' matched $count times in $constraints"
    }
}
if {[regexp {at_mean_arrival|mean_clock_arrival|/opt/signoff|::env|clock_tree_built} $text found]} {
    error "handoff sdc: '$found' left in the written constraints"
}

set channel [open $::env(HANDOFF_SDC) w]
puts $channel "# written by flow/handoff_sdc.tcl at make handoff from $constraints and the final layout of $::env(HANDOFF_LAYOUT), $corner corner"
puts -nonewline $channel $text
close $channel
dict for {name found} $references {
    puts "handoff sdc: $name [join $found { }]"
}
