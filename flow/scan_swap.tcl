set block [ord::get_db_block]
set db [ord::get_db]

# port nets
foreach port {scan_en test_mode} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "scan swap: no port $port"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port]
        $bterm connect $net
    }
    set port_net($port) $net
}

# flip-flops to their scan twins
# The twin has two pins more, which swapMaster refuses, so each flop is built again under the same
# name with the same connections, place and orientation.
set swapped 0
set others {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^sg13g2_dfrbpq?_[0-9]+$} $master_name]} {
        if {[regexp {^sg13g2_.*df} $master_name] && ![regexp {^sg13g2_sdfrbpq?_} $master_name]} {
            lappend others "[$inst getName] ($master_name)"
        }
        continue
    }
    set twin [$db findMaster [regsub {^sg13g2_} $master_name sg13g2_s]]
    if {$twin eq "NULL"} {
        error "scan swap: no scan twin of $master_name"
    }

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orient [$inst getOrient]

    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    if {$status ne "NONE"} {
        $inst setOrient $orient
        $inst setLocation {*}$location
        $inst setPlacementStatus $status
    }

    # SCD takes the flop's Q until the chains are stitched, so no tie cell is needed meanwhile
    [$inst findITerm SCE] connect $port_net(scan_en)
    set q [$inst findITerm Q]
    set q_net [$q getNet]
    if {$q_net eq "NULL"} {
        set q_net [odb::dbNet_create $block "scan_q_$swapped"]
        $q connect $q_net
    }
    [$inst findITerm SCD] connect $q_net
    incr swapped
}
if {[llength $others]} {
    error "scan swap: flip-flops without a scan twin: [join $others {, }]"
}

# clock gate test pins
# Repair may already have buffered test_mode, so a test pin counts as connected when buffers and
# inverter pairs lead back to the port.
proc scan_net_source {net} {
    set inverted 0
    while {1} {
        if {[llength [$net getBTerms]]} {
            return [list port [[lindex [$net getBTerms] 0] getName] $inverted]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return [list none "" $inverted]
        }
        set cell [[[$driver getInst] getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_[0-9]+$} $cell -> kind]} {
            set net [[[$driver getInst] findITerm A] getNet]
            set inverted [expr {$inverted ^ ($kind eq "inv")}]
            continue
        }
        return [list $cell [[$driver getInst] getName] $inverted]
    }
}

set moved 0
set freed {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        continue
    }
    set test_pin [$inst findITerm SCE]
    set net [$test_pin getNet]
    if {$net ne "NULL"} {
        lassign [scan_net_source $net] kind source inverted
        if {$kind eq "port" && $source eq "test_mode" && !$inverted} {
            continue
        }
        if {$kind ne "sg13g2_tielo" || $inverted} {
            error "scan swap: test pin of [$inst getName] comes from $kind $source"
        }
        $test_pin disconnect
        lappend freed $net
    }
    $test_pin connect $port_net(test_mode)
    incr moved
}

# drivers left without a load
foreach net [lsort -unique $freed] {
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        foreach tie $drivers {
            odb::dbInst_destroy $tie
        }
    }
}

puts "scan swap: $swapped flip-flops replaced, $moved clock gate test pins moved to test_mode"
