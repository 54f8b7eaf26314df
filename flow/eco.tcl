# urgent-row ECO on the routed base: the golden netlist is taken in, new cells are legalised around
# the locked base cells, and only the changed nets are routed again
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $platform/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $platform/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib
read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(DSF_SDC)
source $platform/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# cells and net pins of the base
proc census {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            continue
        }
        dict set found [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $found
}
proc net_pins {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach term [$net getITerms] {
            set inst [$term getInst]
            lappend pins "[$inst getName]/[[$term getMTerm] getName]@[$inst getLocation]"
        }
        dict set found [$net getName] [lsort $pins]
    }
    return $found
}

# The A_DOUT nets are held against buffering in the base flow. They are released for the netlist
# update, which leaves them as they are, and held again after it.
set held {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        lappend held $net
        $net setDoNotTouch 0
    }
}
set held_pins {}
foreach net $held {
    dict set held_pins [$net getName] [lsort [lmap term [$net getITerms] {
        list [[$term getInst] getName] [[$term getMTerm] getName]}]]
}

remove_fillers
set before [census]
set pins_before [net_pins]
global_route -start_incremental

# netlist update to the golden netlist
source $::env(ECO_NETLIST_HOOK)

foreach net $held {
    set pins [lsort [lmap term [$net getITerms] {list [[$term getInst] getName] [[$term getMTerm] getName]}]]
    if {$pins ne [dict get $held_pins [$net getName]]} {
        error "eco: the update changed the held net [$net getName]"
    }
    $net setDoNotTouch 1
}

# new cells legalised with every base cell locked
set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend new_cells $inst
    } elseif {[$inst getPlacementStatus] ne "LOCKED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        $inst setPlacementStatus [lindex [dict get $before $name] 4]
    }
}
check_placement

# figures of the change
set after [census]
set added 0
set removed 0
set resized 0
set moved 0
dict for {name entry} $after {
    if {![dict exists $before $name]} {
        incr added
        continue
    }
    set old [dict get $before $name]
    if {[lindex $old 0] ne [lindex $entry 0]} {
        incr resized
    }
    if {[lrange $old 1 3] ne [lrange $entry 1 3]} {
        incr moved
    }
}
dict for {name entry} $before {
    if {![dict exists $after $name]} {
        incr removed
        puts "eco: removed $name [lindex $entry 0]"
    }
}
puts "eco: cells added $added, removed $removed, resized $resized, moved $moved"
foreach inst $new_cells {
    puts [format "eco: new %s %s at %s" [$inst getName] [[$inst getMaster] getName] [$inst getLocation]]
}

# wires of the nets whose pins changed or moved are routed again
set pins_after [net_pins]
set rerouted 0
dict for {name pins} $pins_after {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} {
        continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "eco: $rerouted nets routed again"
global_route -end_incremental

# timing on estimated wires of the changed nets
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -through [get_nets -of_objects [get_pins -of_objects [get_cells \
    [lmap inst $new_cells {$inst getName}]] -filter "direction == output"]] -digits 3 -fields {fanout cap slew}

# fill goes in before the detailed route, as in the base flow
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
detailed_route -output_drc $::env(ECO_DRC) -verbose 1

write_db $::env(ECO_OUTPUT)
write_sdc $::env(ECO_OUTPUT_SDC)
