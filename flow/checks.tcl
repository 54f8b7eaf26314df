set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_master [expr {[info exists ::env(DSF_MACRO)] ? $::env(DSF_MACRO) : "RM_IHPSG13_1P_256x64_c2_bm_bist"}]
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/${sram_master}_slow_1p08V_125C.lib
read_db $::env(CHECK_ODB)
read_sdc $::env(CHECK_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]
set failures {}

# constraints
# The spare flops' clocks are tied until a metal change connects them, so their clock pins are the only
# unclocked pins allowed. Every other item that the timer lists fails the check.
sta::redirect_string_begin
set constrained [check_setup -verbose]
set listed [sta::redirect_string_end]
puts -nonewline $listed
set heading ""
set spare_clocks 0
foreach line [split $listed \n] {
    if {[string trim $line] eq ""} {
        continue
    }
    if {![string match "  *" $line]} {
        set heading $line
        if {![string match "*unclocked register/latch pins*" $heading]} {
            lappend failures "check_setup: $line"
        }
    } elseif {[string match "*unclocked register/latch pins*" $heading] && [regexp {^  spare_\d+_flop/CLK$} $line]} {
        incr spare_clocks
    } else {
        lappend failures "check_setup: $line"
    }
}
puts "check_setup: $spare_clocks spare flop clock pins unclocked, as placed"
if {!$constrained && $spare_clocks == 0} {
    lappend failures "check_setup: unconstrained endpoints, unclocked registers or loops"
}

# macros inside the core, on the grid, apart, in an orientation that keeps their metal directions
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "$name is [$inst getPlacementStatus]"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        lappend failures "$name turned to [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "$name outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend failures "$name off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "$name overlaps $other"
        }
    }
    lappend boxes $name $box
}

# every supply pin on its net, and each net one grid
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        if {[$term getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
            lappend failures "[$inst getName]/[[$term getMTerm] getName] unconnected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend failures "$net grid: $message"
    }
}

# figures of the run
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
set arbiter [get_pins -quiet -filter "name =~ A_MEN || name =~ A_WEN || name =~ A_REN || name =~ A_ADDR*" */*]
report_checks -path_delay max -to $arbiter -format end -group_path_count 1
report_checks -path_delay max -to $arbiter -fields {fanout cap slew}
report_design_area

write_def $::env(CHECK_DEF)
write_verilog $::env(CHECK_NETLIST)

if {[llength $failures]} {
    puts "FLOW CHECK FAIL"
    foreach failure $failures {
        puts "  $failure"
    }
    exit 1
}
puts "FLOW CHECK PASS"
