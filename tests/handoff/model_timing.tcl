set flow_home /opt/orfs/flow
if {[info exists ::env(FLOW_HOME)]} {
    set flow_home $::env(FLOW_HOME)
}
set platform $flow_home/platforms/ihp-sg13g2
set corner $::env(MODEL_CORNER)
set checks [dict create slow {slow_1p08V_125C max} fast {fast_1p32V_m40C min}]
if {![dict exists $checks $corner]} {
    error "model timing: corner '$corner' is not slow or fast"
}
lassign [dict get $checks $corner] library side

# kit cells for the port drivers, then the block
read_liberty $platform/lib/sg13g2_stdcell_$library.lib
read_liberty $::env(MODEL_LIB)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(MODEL_LEF)
read_verilog $::env(MODEL_NETLIST)
link_design harness
read_sdc $::env(MODEL_SDC)

set block [get_cells block]
if {[llength $block] != 1 || [get_property $block is_hierarchical]} {
    error "model timing: the harness has no leaf instance 'block'"
}
set cell [get_property $block ref_name]
set clock_pins [get_pins -of_objects $block -filter "is_clock"]
if {[llength $clock_pins] != 1} {
    error "model timing: $cell has [llength $clock_pins] clock pins, expected one"
}
report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded -digits 4

set out [open $::env(MODEL_OUT) w]
proc ns {seconds} { format %.6f [expr {$seconds * 1e9}] }

# the driving cell's delay and slew at the model's clock pin
set clock_pin [lindex $clock_pins 0]
set arrival [get_property $clock_pin arrival_max_rise]
set slew [get_property $clock_pin slew_max_rise]
puts $out [join [list clock_port [get_full_name $clock_pin] $arrival $slew] \t]

# worst path through each port, or none
set sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend sources [get_full_name $source]
    }
}
foreach port [get_ports *] {
    if {[get_full_name $port] in $sources} continue
    set direction [get_property $port direction]
    set through [expr {$direction eq "input" ? "-from" : "-to"}]
    set ends [sta::find_timing_paths $through $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
        puts $out [join [list port [get_full_name $port] $direction $side none] \t]
        continue
    }
    set end [lindex $ends 0]
    foreach other $ends {
        if {[$other slack] < [$end slack]} {
            set end $other
        }
    }
    set launch [get_name [get_property $end startpoint_clock]]
    set capture [get_name [get_property $end endpoint_clock]]
    puts $out [join [list port [get_full_name $port] $direction $side [ns [$end slack]] $launch $capture] \t]
}
puts $out end
close $out
