# checks of a DEF read back: rules, opens, antennas of the changed nets, every net's shapes and the
# clock arrival at every register
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_def $::env(METAL_CHECK_DEF)
set block [ord::get_db_block]

# changed and free nets in this layout
set changed {}
set file [open $::env(METAL_NETS)]
foreach line [split [read $file] \n] {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] in {routed free} && [$block findNet [lindex $words 1]] ne "NULL"} {
        lappend changed [lindex $words 1]
    }
}
close $file

# rules
drt::check_drc -output_file $::env(METAL_CHECK_DRC)
set file [open $::env(METAL_CHECK_DRC)]
set markers [regexp -all -line {^violation type} [read $file]]
close $file
puts "metal_check: rule violations $markers"

# opens, dead ends and loops
source $::env(METAL_WIRING_HOOK)
puts -nonewline $wiring_listed
puts "metal_check: wiring faults $wiring_faults"
set changed_faults 0
foreach line [split $wiring_listed \n] {
    if {[lsearch -exact $changed [lindex [regexp -all -inline {\S+} $line] 1]] >= 0} {
        puts "metal_check: fault on a changed net: $line"
        incr changed_faults
    }
}

# antennas
puts "metal_check: antenna violations in all [check_antennas]"
set antennas 0
foreach name $changed {
    set count [check_antennas -net $name]
    puts "metal_check: antenna violations on $name: $count"
    incr antennas $count
}

# shapes of every signal net
set file [open $::env(METAL_SHAPES) w]
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        puts $file "$name none"
        continue
    }
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set layer [$via getName]
        } else {
            set layer [[$shape getTechLayer] getName]
        }
        puts $file "$name $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
    }
}
close $file

if {$markers > 0 || $changed_faults > 0 || $antennas > 0} {
    error "metal_check: $markers rule violations, $changed_faults wiring faults and $antennas antenna violations on the changed nets"
}

# clock arrivals, slow corner
read_sdc $::env(DSF_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(METAL_SPEF)
read_spef $::env(METAL_SPEF)
report_clock_latency -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set file [open $::env(METAL_ARRIVALS) w]
foreach pin [all_registers -clock_pins] {
    puts $file "[get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]"
}
close $file
