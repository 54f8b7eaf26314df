set corner $::env(FLAT_CORNER)
set views {
    slow {slow_1p08V_125C slow_1p08V_125C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
    typ {typ_1p20V_25C typ_1p20V_25C}
}
if {![dict exists $views $corner]} {
    error "FLAT_CORNER is $corner, not slow, fast or typ"
}
lassign [dict get $views $corner] cell_corner macro_corner
set flow_home /opt/orfs/flow
if {[info exists ::env(FLOW_HOME)]} {
    set flow_home $::env(FLOW_HOME)
}
set kit $flow_home/platforms/ihp-sg13g2/lib
read_liberty $kit/sg13g2_stdcell_$cell_corner.lib
read_liberty $kit/$::env(FLAT_MACRO)_$macro_corner.lib

# masters from liberty
# The netlist is linked against library masters only, and no LEF is read, so every Liberty cell
# gets a master in memory that holds its signal pins and nothing else.
set db [ord::get_db]
set masters [odb::dbLib_create $db liberty [odb::dbTech_create $db liberty]]
set directions {input INPUT output OUTPUT tristate OUTPUT bidirect INOUT}
set liberty_cells {}
foreach cell [get_lib_cells */*] {
    set name [get_name $cell]
    dict set liberty_cells $name $cell
    set master [odb::dbMaster_create $masters $name]
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        set direction [sta::liberty_port_direction $port]
        if {![dict exists $directions $direction]} {
            continue
        }
        set bits [list $port]
        if {[$port is_bus]} {
            set bits {}
            set members [$port member_iterator]
            while {[$members has_next]} {
                lappend bits [$members next]
            }
            $members finish
        }
        foreach bit $bits {
            odb::dbMTerm_create $master [get_name $bit] [dict get $directions $direction] SIGNAL
        }
    }
    $ports finish
    $master setFrozen
}

# cells without liberty
# Fill, decap, tap and antenna cells carry no timing, so one without a Liberty view gets an empty
# master and is counted. Any other cell without one stops the session.
set stream [open $::env(FLAT_NETLIST)]
set text [read $stream]
close $stream
set modules {}
foreach {line module} [regexp -all -inline -line {^\s*module\s+([^\s(;]+)} $text] {
    dict set modules $module 1
}
set physical {}
set missing {}
foreach {line type} [regexp -all -inline -line {^\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(} $text] {
    if {$type eq "module" || [dict exists $liberty_cells $type] || [dict exists $modules $type]} {
        continue
    }
    if {[regexp -nocase {fill|decap|tap|antenna|diode} $type]} {
        dict incr physical $type
    } else {
        dict incr missing $type
    }
}
unset text
if {[dict size $missing]} {
    error "cells without a Liberty view: $missing"
}
dict for {type count} $physical {
    odb::dbMaster_create $masters $type
    [$masters findMaster $type] setFrozen
    puts "physical-only cell without Liberty: $type ($count)"
}

# netlist
read_verilog $::env(FLAT_NETLIST)
link_design $::env(FLAT_TOP)

set leaves 0
set bare {}
foreach instance [sta::network_leaf_instances] {
    incr leaves
    set cell [$instance liberty_cell]
    if {$cell eq "NULL"} {
        if {![dict exists $physical [get_name [$instance cell]]]} {
            error "[get_full_name $instance] has no Liberty view"
        }
    } elseif {![llength [$cell timing_arc_sets]]} {
        dict incr bare [get_name $cell]
    }
}
puts "leaf cells: $leaves"
dict for {type count} $bare {
    puts "cell without timing arcs: $type ($count)"
}

# constraints
# write_sdc gives values in the command units of the session that wrote it, and the file does not
# say which, so a dump made with femtofarads must be read with them.
if {[info exists ::env(FLAT_SDC_CAP_UNIT)] && $::env(FLAT_SDC_CAP_UNIT) ne ""} {
    set_cmd_units -capacitance $::env(FLAT_SDC_CAP_UNIT)
}

# the reference pins are noted on their way into the timer
set references {}
proc note_reference {arguments} {
    set at [lsearch -exact $arguments -reference_pin]
    if {$at < 0} {
        return
    }
    set pin [sta::get_port_pin_error pin [lindex $arguments $at+1]]
    set clock [sta::get_clock_error clock [lindex $arguments [lsearch -exact $arguments -clock]+1]]
    dict set ::references [list [get_name $clock] [get_full_name $pin]] $pin
}
foreach command {set_input_delay set_output_delay} {
    proc ::$command {args} [format {note_reference $args; sta::%s {*}$args} $command]
}

read_sdc $::env(FLAT_SDC)
puts "analysis type: [sta::operating_condition_analysis_type]"
puts "reference pins: [dict size $references]"

# the hand-off constraints propagate their clocks themselves
foreach clock [all_clocks] {
    if {![$clock is_virtual] && ![$clock is_propagated]} {
        error "clock [get_name $clock] is not propagated by $::env(FLAT_SDC)"
    }
}

# parasitics
read_spef $::env(FLAT_SPEF)
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
puts -nonewline $annotation
if {![regexp {Found (\d+) partially unannotated drivers} $annotation line partial]} {
    error "report_parasitic_annotation gave no count of partially annotated drivers"
}
if {$partial} {
    error "$partial drivers have nets that the SPEF covers in part"
}

# Drivers that load nothing (spare cells, unused SRAM outputs) have no parasitics and are left out.
set scene [sta::cmd_scene]
set loaded 0
set unannotated {}
foreach net [get_nets *] {
    set drivers {}
    set loads 0
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {[$pin is_driver]} {
            lappend drivers $pin
        }
        if {[$pin is_load]} {
            incr loads
        }
    }
    $pins finish
    if {![llength $drivers] || !$loads} {
        continue
    }
    incr loaded
    foreach driver $drivers {
        if {![sta::parasitics_annotated $driver $scene]} {
            lappend unannotated [get_full_name $net]
            break
        }
    }
}
puts "loaded nets: $loaded, unannotated: [llength $unannotated]"
if {[llength $unannotated]} {
    error "nets without parasitics: [lrange $unannotated 0 19]"
}

# slacks
proc ns {seconds} {
    format %.6f [expr {$seconds * 1e9}]
}

proc write_slacks {out derate} {
    foreach side {max min} {
        foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000] {
            set pin [$end pin]
            puts $out [join [list slack $derate $side [$end check_role] [$pin is_top_level_port] [ns [$end slack]] \
                [get_full_name $pin] [get_full_name [get_property $end startpoint]]] \t]
        }
    }
}

# The worst path from each input port, which the worst path of each endpoint can hide.
proc write_inputs {out derate} {
    foreach port [all_inputs] {
        if {[sta::is_clock [sta::get_port_pin $port]]} continue
        set name [get_full_name $port]
        foreach side {max min} {
            set ends [sta::find_timing_paths -from $port -path_delay $side -group_path_count 1]
            if {[llength $ends]} {
                set end [lindex $ends 0]
                puts $out [join [list input $derate $side $name [ns [$end slack]] [get_full_name [$end pin]]] \t]
            } else {
                puts $out [join [list input $derate $side $name none] \t]
            }
        }
    }
}

# Arrival of each clock's rising edge at a pin, as a rising transition. On the active-low scan
# lockup latches this is the closing edge.
proc rising_arrivals {pin} {
    sta::redirect_string_begin
    report_arrival -digits 6 $pin
    set text [sta::redirect_string_end]
    set found {}
    foreach {line clock early late} [regexp -all -inline {\((\S+) \^\) r ([^:\s]+):(\S+)} $text] {
        if {[string is double -strict $early] && [string is double -strict $late]} {
            dict set found $clock [list $early $late]
        }
    }
    return $found
}

set out [open $::env(FLAT_OUT) w]
write_slacks $out ocv
set per_input [expr {[info exists ::env(FLAT_UNIT)] && $::env(FLAT_UNIT) eq "1"}]
if {$per_input} {
    write_inputs $out ocv
}

# unit derates
if {[info exists ::env(FLAT_UNIT)] && $::env(FLAT_UNIT) eq "1"} {
    unset_timing_derate
    set_timing_derate -early 1.0 -cell_delay
    set_timing_derate -late 1.0 -cell_delay
    set_timing_derate -early 1.0 -net_delay
    set_timing_derate -late 1.0 -net_delay
    write_slacks $out unit
    write_inputs $out unit

    # clock pins and reference pins
    foreach pin [all_registers -clock_pins] {
        dict for {clock times} [rising_arrivals $pin] {
            puts $out [join [list clock_pin unit [get_full_name $pin] {*}$times $clock] \t]
        }
    }

    dict for {key pin} $references {
        lassign $key clock name
        set found [rising_arrivals $pin]
        if {![dict exists $found $clock]} {
            error "reference pin $name is not reached by $clock"
        }
        puts $out [join [list reference unit $clock $name {*}[dict get $found $clock]] \t]
    }
}

puts $out end
close $out
