# metal-only change on a routed DEF: the edits are applied, every other net is held as special
# wiring, and only the nets whose pins changed are routed again
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_def $::env(METAL_INPUT_DEF)
set block [ord::get_db_block]
set started [clock seconds]

proc pin_set {net} {
    set pins {}
    foreach term [$net getITerms] {
        lappend pins "[[$term getInst] getName]/[[$term getMTerm] getName]"
    }
    foreach term [$net getBTerms] {
        lappend pins "PIN/[$term getName]"
    }
    return [lsort $pins]
}

proc find_term {block inst_name pin_name} {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "metal_route: no instance $inst_name"
    }
    set term [$inst findITerm $pin_name]
    if {$term eq "NULL"} {
        error "metal_route: $inst_name has no pin $pin_name"
    }
    return $term
}

proc signal_net {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "metal_route: no net $name"
    }
    if {[$net isSpecial]} {
        error "metal_route: $name is a supply net"
    }
    return $net
}

# connection edits
# Names are written as in the DEF, escapes included. A pin is disconnected before it is connected
# again, so that a mistyped edit never moves a pin off a net silently.
set touched {}
set pins_before {}
set loose {}
set edits 0
set file [open $::env(METAL_EDITS)]
foreach line [split [read $file] \n] {
    set words [regexp -all -inline {\S+} [regsub {#.*} $line {}]]
    if {[llength $words] == 0} {
        continue
    }
    switch -- [lindex $words 0]:[llength $words] {
        create_net:2 {
            set name [lindex $words 1]
            if {[$block findNet $name] ne "NULL"} {
                error "metal_route: net $name exists"
            }
            odb::dbNet_create $block $name
            dict set pins_before $name {}
            dict set touched $name 1
        }
        disconnect:3 {
            set term [find_term $block {*}[lrange $words 1 2]]
            set net [$term getNet]
            if {$net eq "NULL"} {
                error "metal_route: [join [lrange $words 1 2] /] is not connected"
            }
            set name [$net getName]
            signal_net $block $name
            if {![dict exists $pins_before $name]} {
                dict set pins_before $name [pin_set $net]
            }
            $term disconnect
            dict set touched $name 1
            dict set loose [join [lrange $words 1 2] /] $term
        }
        connect:4 {
            set term [find_term $block {*}[lrange $words 1 2]]
            if {[$term getNet] ne "NULL"} {
                error "metal_route: [join [lrange $words 1 2] /] is still on [[$term getNet] getName]"
            }
            set name [lindex $words 3]
            set net [signal_net $block $name]
            if {![dict exists $pins_before $name]} {
                dict set pins_before $name [pin_set $net]
            }
            $term connect $net
            dict set touched $name 1
        }
        default {
            error "metal_route: cannot read edit '$line'"
        }
    }
    incr edits
}
close $file
dict for {name term} $loose {
    if {[$term getNet] eq "NULL" && [$term getIoType] ne "OUTPUT"} {
        error "metal_route: input $name is left unconnected"
    }
}

# changed nets
# A net left without pins is removed. A net whose pins come back to what they were keeps its wires.
set changed {}
set removed {}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set pins [pin_set $net]
    if {$pins eq [dict get $pins_before $name]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    if {[llength $pins] == 0} {
        odb::dbNet_destroy $net
        lappend removed $name
        continue
    }
    set drivers [llength [lsearch -all -inline [lmap term [$net getITerms] {$term getIoType}] OUTPUT]]
    foreach term [$net getBTerms] {
        if {[$term getIoType] eq "INPUT"} {
            incr drivers
        }
    }
    if {$drivers != 1 && [llength $pins] > 1} {
        error "metal_route: $name has $drivers drivers after the edits"
    }
    lappend changed $name
}
puts "metal_route: $edits edits, [llength $changed] nets to route, [llength $removed] removed"

# held nets
# Every other signal net becomes a special net whose wires are its old shapes, so the router treats
# them as fixed metal and can neither move nor reroute them. FIXED wires stall the router instead.
# Nets listed in METAL_FREE keep their wires as plain wires, which the router may move to make room.
set free {}
if {[info exists ::env(METAL_FREE)]} {
    set file [open $::env(METAL_FREE)]
    foreach name [regexp -all -inline {\S+} [read $file]] {
        signal_net $block $name
        if {[lsearch -exact $changed $name] < 0} {
            dict set free $name 1
        }
    }
    close $file
}
set held {}
set held_shapes 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $free [$net getName]] || [lsearch -exact $changed [$net getName]] >= 0} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set box [$via getBBox]
                odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] \
                    [expr {[$shape yMin] - [$box yMin]}] NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax] NONE
            }
            incr held_shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    lappend held $net
}
puts "metal_route: [llength $held] nets held with $held_shapes shapes in [expr {[clock seconds] - $started}] s"

# route of the changed nets
set cells [llength [$block getInsts]]
set_routing_layers -signal Metal1-Metal5
global_route -allow_congestion -verbose
source $::env(METAL_ROUTE_HOOK)
set file [open $::env(METAL_DRC)]
set report [read $file]
close $file
set markers [regexp -all -line {^violation type} $report]
puts "metal_route: routed in [expr {[clock seconds] - $started}] s, $markers rule violations"
set antennas 0
foreach name [concat $changed [dict keys $free]] {
    set count [check_antennas -net $name]
    puts "metal_route: antenna violations on $name: $count"
    incr antennas $count
}

# held nets near the markers
# Held metal can shut a changed net's way in. Every held signal net with metal within 2 um of a marker
# is listed, for a second run with those nets in METAL_FREE. Clock nets are never listed.
set windows {}
foreach {all x1 y1 x2 y2} [regexp -all -inline {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $report] {
    lappend windows [lmap value [list [expr {$x1 - 2}] [expr {$y1 - 2}] [expr {$x2 + 2}] [expr {$y2 + 2}]] {
        expr {round($value * [$block getDbUnitsPerMicron])}
    }]
}
set beside {}
foreach net $held {
    if {[llength $windows] == 0} {
        break
    }
    if {[$net getSigType] eq "CLOCK"} {
        continue
    }
    foreach box [concat {*}[lmap special [$net getSWires] {$special getWires}]] {
        foreach window $windows {
            lassign $window x1 y1 x2 y2
            if {[$box xMin] <= $x2 && [$box xMax] >= $x1 && [$box yMin] <= $y2 && [$box yMax] >= $y1} {
                lappend beside [$net getName]
                break
            }
        }
        if {[lindex $beside end] eq [$net getName]} {
            break
        }
    }
}
if {[llength $beside] > 0} {
    puts "metal_route: [llength $beside] held nets near the markers, listed as beside in $::env(METAL_NETS)"
}

# The held nets go back to plain nets without wires before the DEF is written, since some of their
# patches are odd in both directions and cannot be written as special wires. Only the changed and
# the free nets are taken from this DEF.
foreach net $held {
    $net destroySWires
    $net clearSpecial
}
write_def $::env(METAL_ROUTED_DEF)
set file [open $::env(METAL_NETS) w]
foreach name $changed {
    puts $file "routed $name"
}
foreach name $removed {
    puts $file "removed $name"
}
foreach name [dict keys $free] {
    puts $file "free $name"
}
foreach name $beside {
    puts $file "beside $name"
}
close $file

if {[llength [$block getInsts]] != $cells} {
    error "metal_route: the route changed the cell count from $cells to [llength [$block getInsts]]"
}
if {$markers > 0 || $antennas > 0} {
    error "metal_route: $markers rule and $antennas antenna violations left"
}
