set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_master [expr {[info exists ::env(DSF_MACRO)] ? $::env(DSF_MACRO) : "RM_IHPSG13_1P_256x64_c2_bm_bist"}]
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $platform/lib/${sram_master}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $platform/lib/${sram_master}_fast_1p32V_m55C.lib
read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
read_sdc $::env(DSF_SDC)
source $platform/setRC.tcl
# the extraction takes the technology LEF's cut resistance, as the sign-off does
source [file dirname [info script]]/cut_resistance.tcl
set_cut_resistance
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
source [file dirname [info script]]/tree_size.tcl
source [file dirname [info script]]/size_down.tcl

# parasitics of the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(ECO_SPEF)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF)
}
report_check_types -max_slew -max_capacitance -violators

# pins of every net before the edit, with their places
proc net_pins {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach term [$net getITerms] {
            set inst [$term getInst]
            lappend pins "[$inst getName]/[[$term getMTerm] getName]:[[$inst getMaster] getName]@[$inst getLocation]"
        }
        dict set found [$net getName] [lsort $pins]
    }
    return $found
}
set before [net_pins]

# slew and load repaired on the extracted wires
# The sign-off reads 12% more capacitance at the slow corner than the nominal rules, so the repair
# keeps a fifth in hand.
remove_fillers
global_route -start_incremental
# with the test ports' case analysis lifted, so that their nets are held to the transition limit too
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20 -cap_margin 20
tree_roots 0.6
tree_size 0.6 0
set_case_analysis 0 [get_ports {scan_en test_mode}]

# bank inputs near their slew limit
# Repair leaves a pin whose slew it blames on the wire's neighbours, so a buffer is put at each bank
# input that has used three quarters of its limit of 0.595 ns.
set buffered 0
foreach pin [get_pins {*/A_DIN* */A_ADDR* */A_MEN */A_WEN */A_REN}] {
    if {[get_property $pin slew_max] < 0.45} {
        continue
    }
    set box [[[ord::get_db_block] findITerm [get_full_name $pin]] getBBox]
    set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -location $location \
        -buffer_name sram_input_buf -net_name sram_input
    incr buffered
}
puts "eco: $buffered bank inputs buffered"

# setup on the extracted wires
# The sign-off's maximum RC made the weak drivers on the long wires into the bank address pins up to
# 0.5 ns slower than these nominal wires (run 26), and a chain of small cells into bank 2 read 0.53 ns
# slower in run 33, so setup is repaired with 1.2 ns in hand.
repair_timing -setup -setup_margin 1.2
tree_timing 1.2 3

# cells sized down where all three revisions have slack to spare
# The slew limit for sizing down is 0.5 ns: a buffer sized down to 0.6 ns on these wires read 0.632 ns
# after the detailed route and 0.777 ns at the sign-off's maximum RC (run 69).
unset_case_analysis [get_ports {scan_en test_mode}]
# The masters at this point are written for the choice of the next list (runs/size_down.py --before):
# a cell that a later step of a trial resizes is left out of it.
if {[info exists ::env(ECO_MASTERS)]} {
    set masters [open $::env(ECO_MASTERS) w]
    foreach inst [[ord::get_db_block] getInsts] {
        puts $masters [join [list [$inst getName] [[$inst getMaster] getName]] "\t"]
    }
    close $masters
}
set size_down_list [expr {[info exists ::env(ECO_SIZE_DOWN)] ? $::env(ECO_SIZE_DOWN) : [file join [file dirname [info script]] size_down.txt]}]
size_down $size_down_list 0.5 1.2
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max -digits 3
detailed_placement

# wires of the nets whose pins changed or moved are routed again
set after [net_pins]
set block [ord::get_db_block]
set rerouted 0
dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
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
detailed_route -output_drc $::env(ECO_DRC) -verbose 1

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(ECO_SPEF)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF)
}

# Any other driver whose routed loads see an edge over 0.65 ns takes the next size up. The sign-off's
# maximum RC adds about a fifth to such an edge: an inverter that repair put on the test_mode net of two
# clock gates read 0.79 ns there (run 121).
proc upsize_slow_drivers {limit} {
    set db [ord::get_db]
    set upsized {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        set driver NULL
        set worst 0
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            } elseif {[$term isInputSignal]} {
                set pin [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
                set slew [get_property $pin slew_max]
                if {[string is double -strict $slew]} {
                    set worst [expr {max($worst, $slew)}]
                }
            }
        }
        if {$driver eq "NULL" || $worst <= $limit || [lsearch -exact $upsized $driver] >= 0} {
            continue
        }
        set master [[$driver getMaster] getName]
        if {![regexp {^(sg13g2_(?:inv|buf))_(\d+)$} $master - family drive]} {
            continue
        }
        set larger [$db findMaster ${family}_[expr {2 * $drive}]]
        if {$larger eq "NULL"} {
            continue
        }
        puts [format "eco: %s from %s to %s, its loads at %.3f ns after the route" \
            [$driver getName] $master [$larger getName] $worst]
        $driver swapMaster $larger
        lappend upsized $driver
    }
    return $upsized
}

# sized-down cells whose routed nets came out too slow take their size back, and the nets they touch
# are routed again (flow/size_down.tcl)
unset_case_analysis [get_ports {scan_en test_mode}]
set before [net_pins]
set restored [concat [size_down_recheck 0.6] [upsize_slow_drivers 0.65]]
set_case_analysis 0 [get_ports {scan_en test_mode}]
if {[llength $restored] > 0} {
    global_route -start_incremental
    detailed_placement
    set after [net_pins]
    set rerouted 0
    dict for {name pins} $after {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
            continue
        }
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
    puts "eco: [llength $restored] cells sized back, $rerouted nets routed again"
    global_route -end_incremental
    detailed_route -output_drc $::env(ECO_DRC) -verbose 1
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Metal patches that a layout's own list gives, each a rectangle added to a net's wire on the filled
# layout where the sign-off's DRC found a notch that the router's check does not see (ECO_PATCHES: net,
# layer and the rectangle's corners in microns); a net the layout lacks stops the step
if {[info exists ::env(ECO_PATCHES)]} {
    set patches 0
    foreach line [split [read [open $::env(ECO_PATCHES)]] "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        lassign $line name layer_name x1 y1 x2 y2
        set net [$block findNet $name]
        set layer [[ord::get_db_tech] findLayer $layer_name]
        if {$net eq "NULL" || [$net getWire] eq "NULL" || $layer eq "NULL"} {
            error "eco: no routed net $name or no layer $layer_name in this layout; the list of patches is stale"
        }
        set patch [odb::dbNet_create $block "${name}_patch"]
        set wire [odb::dbWire_create $patch]
        set encoder [odb::dbWireEncoder]
        $encoder begin $wire
        $encoder newPath $layer ROUTED
        $encoder addPoint [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
        $encoder addRect 0 0 [expr {[ord::microns_to_dbu $x2] - [ord::microns_to_dbu $x1]}] \
            [expr {[ord::microns_to_dbu $y2] - [ord::microns_to_dbu $y1]}]
        $encoder end
        [$net getWire] append $wire
        odb::dbWire_destroy $wire
        odb::dbNet_destroy $patch
        puts "eco: $layer_name patch $x1 $y1 $x2 $y2 on $name"
        incr patches
    }
    puts "eco: $patches patches"
}
if {[llength $restored] > 0} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(ECO_SPEF)
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(ECO_SPEF)
    }
}
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_db $::env(ECO_OUTPUT)
