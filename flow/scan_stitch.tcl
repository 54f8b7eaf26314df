set block [ord::get_db_block]
set chain_count 8

if {[$block findInst scan_out_buf_0] ne "NULL"} {
    error "scan stitch: the chains are already stitched"
}

# divider clock gate
set divider_gate {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [string match *clkctl* [$inst getName]]} {
        lappend divider_gate $inst
    }
}
if {[llength $divider_gate] != 1} {
    error "scan stitch: expected one clock gate in dsf_clkctl, found [llength $divider_gate]"
}

# clock branch of a net: cfg if it leads back through the divider gate
proc scan_clock_branch {net} {
    set start $net
    while {![info exists ::scan_branch($net)]} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            set ::scan_branch($net) core
            break
        }
        set inst [$driver getInst]
        if {$inst eq $::scan_divider_gate} {
            set ::scan_branch($net) cfg
            break
        }
        set cell [[$inst getMaster] getName]
        if {$cell eq "sg13g2_slgcp_1"} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv)_[0-9]+$} $cell]} {
            set net [[$inst findITerm A] getNet]
        } else {
            error "scan stitch: clock net [$start getName] passes through [$inst getName] ($cell)"
        }
    }
    return $::scan_branch($net)
}
array unset ::scan_branch
set ::scan_divider_gate [lindex $divider_gate 0]

# scan flops with their place and clock branch
set count 0
# spare flops, with their clock tied, stay out of the chains
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_sdfrbpq?_[0-9]+$} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    if {[$inst getPlacementStatus] eq "NONE"} {
        error "scan stitch: [$inst getName] is not placed"
    }
    set box [$inst getBBox]
    set flop($count) $inst
    set x($count) [expr {([$box xMin] + [$box xMax]) / 2}]
    set y($count) [expr {([$box yMin] + [$box yMax]) / 2}]
    set branch($count) [scan_clock_branch [[$inst findITerm CLK] getNet]]
    set role($count) [expr {$branch($count) eq "cfg" ? "cfg" : "plain"}]
    set index([$inst getName]) $count
    incr count
}
if {$count < $chain_count} {
    error "scan stitch: only $count scan flops"
}

# synchroniser stages, found by the register names of dsf_sync
foreach name [array names index] {
    if {[regexp {^(.*)\.q(\$.*)?$} $name -> path]} {
        set second_of($path) $index($name)
    }
}
set pairs {}
foreach name [array names index] {
    if {[regexp {^(.*)\.first(\$.*)?$} $name -> path]} {
        if {![info exists second_of($path)]} {
            error "scan stitch: no second stage beside $name"
        }
        set first $index($name)
        set partner($first) $second_of($path)
        set role($first) first
        set role($partner($first)) second
        lappend pairs $first
    }
}

# equal regions by recursive bisection along the longer side
proc scan_split {ids parts} {
    upvar x x y y
    if {$parts == 1} {
        return [list $ids]
    }
    set xs [lmap i $ids {set x($i)}]
    set ys [lmap i $ids {set y($i)}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set keyed [lmap i $ids {list [expr {$width >= $height ? $x($i) : $y($i)}] $i}]
    set sorted [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
    set half [expr {$parts / 2}]
    set cut [expr {[llength $ids] * $half / $parts}]
    concat [scan_split [lrange $sorted 0 [expr {$cut - 1}]] $half] \
        [scan_split [lrange $sorted $cut end] [expr {$parts - $half}]]
}
set ids {}
for {set i 0} {$i < $count} {incr i} {
    lappend ids $i
}
set regions [scan_split $ids $chain_count]

# chain numbers follow the regions from west to east, as the scan pins do
set ordered {}
foreach region $regions {
    set sum 0
    foreach i $region {
        incr sum $x($i)
    }
    lappend ordered [list [expr {$sum / [llength $region]}] $region]
}
set chain 0
foreach entry [lsort -integer -index 0 $ordered] {
    foreach i [lindex $entry 1] {
        set chain_of($i) $chain
    }
    incr chain
}

# exchange a flop with the nearest plain core flop of another chain
proc scan_exchange {moving target} {
    upvar x x y y chain_of chain_of role role count count
    set best -1
    set best_distance 0
    for {set j 0} {$j < $count} {incr j} {
        if {$chain_of($j) != $target || $role($j) ne "plain"} {
            continue
        }
        set distance [expr {abs($x($j) - $x($moving)) + abs($y($j) - $y($moving))}]
        if {$best < 0 || $distance < $best_distance} {
            set best $j
            set best_distance $distance
        }
    }
    if {$best < 0} {
        error "scan stitch: no plain flop left in chain $target"
    }
    set chain_of($best) $chain_of($moving)
    set chain_of($moving) $target
}

# cfg_clk flops in one run of one chain, so at most two crossings need a lockup latch
set cfg_flops {}
for {set i 0} {$i < $count} {incr i} {
    if {$role($i) eq "cfg"} {
        lappend cfg_flops $i
    }
}
set cfg_chain -1
if {[llength $cfg_flops] > $count / $chain_count} {
    puts "scan stitch: [llength $cfg_flops] cfg_clk flops exceed a chain, so they are not kept together"
    foreach i $cfg_flops {
        set role($i) plain
    }
} elseif {[llength $cfg_flops]} {
    set most 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set here 0
        foreach i $cfg_flops {
            incr here [expr {$chain_of($i) == $chain}]
        }
        if {$here > $most} {
            set most $here
            set cfg_chain $chain
        }
    }
    foreach i $cfg_flops {
        if {$chain_of($i) != $cfg_chain} {
            scan_exchange $i $cfg_chain
        }
    }
    puts "scan stitch: [llength $cfg_flops] cfg_clk flops in chain $cfg_chain"
}

# both stages of a synchroniser in one chain
foreach first $pairs {
    if {$chain_of($partner($first)) != $chain_of($first)} {
        scan_exchange $partner($first) $chain_of($first)
    }
}

# scan pins
for {set chain 0} {$chain < $chain_count} {incr chain} {
    foreach port {scan_in scan_out} {
        set bterm [$block findBTerm "$port\[$chain\]"]
        if {$bterm eq "NULL"} {
            error "scan stitch: no port $port\[$chain\]"
        }
        set port_term($port,$chain) $bterm
    }
    set box [$port_term(scan_in,$chain) getBBox]
    set start_x($chain) [expr {([$box xMin] + [$box xMax]) / 2}]
    set start_y($chain) [expr {([$box yMin] + [$box yMax]) / 2}]
}

# nearest-neighbour walk from a point over the flops in todo; the walk finishes the cfg_clk run
# once it enters it, and takes a synchroniser's second stage right after its first
proc scan_walk {todo from_x from_y} {
    upvar x x y y role role partner partner
    set order {}
    set cfg {}
    set rest {}
    foreach i $todo {
        switch $role($i) {
            second {}
            cfg {
                lappend cfg $i
                lappend rest $i
            }
            default {
                lappend rest $i
            }
        }
    }
    set inside_cfg 0
    while {[llength $rest]} {
        set pool [expr {$inside_cfg ? $cfg : $rest}]
        set best -1
        set best_distance 0
        foreach i $pool {
            set distance [expr {abs($x($i) - $from_x) + abs($y($i) - $from_y)}]
            if {$best < 0 || $distance < $best_distance} {
                set best $i
                set best_distance $distance
            }
        }
        set position [lsearch -exact -integer $rest $best]
        set rest [lreplace $rest $position $position]
        lappend order $best
        if {$role($best) eq "cfg"} {
            set position [lsearch -exact -integer $cfg $best]
            set cfg [lreplace $cfg $position $position]
            set inside_cfg [expr {[llength $cfg] > 0}]
        } elseif {$role($best) eq "first"} {
            set best $partner($best)
            lappend order $best
        }
        set from_x $x($best)
        set from_y $y($best)
    }
    return $order
}

# order each chain from its scan_in pin
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members {}
    for {set i 0} {$i < $count} {incr i} {
        if {$chain_of($i) == $chain} {
            lappend members $i
        }
    }
    set order [scan_walk $members $start_x($chain) $start_y($chain)]
    if {$role([lindex $order end]) eq "first"} {
        error "scan stitch: chain $chain ends on a synchroniser first stage"
    }
    set chain_order($chain) $order
}

# nets of the chain
proc scan_output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
        $iterm connect $net
    }
    return $net
}
proc scan_connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
}
proc scan_new_cell {master name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# stitch
# A lockup latch is transparent while the launching clock is low. sg13g2_dllrq_1 is open on a
# low GATE_N, so its gate takes the launching flop's clock as it is, with no inverter.
set chains_file [file join $::env(RESULTS_DIR) chains.txt]
set chains_out [open $chains_file w]
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order $chain_order($chain)
    set net [$port_term(scan_in,$chain) getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $port_term(scan_in,$chain) connect $net
    }
    set previous -1
    set wire 0
    set latches 0
    foreach i $order {
        if {$previous >= 0} {
            set net [scan_output_net $flop($previous) Q]
            incr wire [expr {abs($x($i) - $x($previous)) + abs($y($i) - $y($previous))}]
            if {$branch($i) ne $branch($previous)} {
                set name scan_lockup_${chain}_$latches
                set latch_x [expr {($x($i) + $x($previous)) / 2}]
                set latch_y [expr {($y($i) + $y($previous)) / 2}]
                set latch [scan_new_cell sg13g2_dllrq_1 $name $latch_x $latch_y]
                set tie [scan_new_cell sg13g2_tiehi ${name}_tie $latch_x $latch_y]
                set reset_net [odb::dbNet_create $block ${name}_reset]
                [$tie findITerm L_HI] connect $reset_net
                [$latch findITerm RESET_B] connect $reset_net
                [$latch findITerm D] connect $net
                [$latch findITerm GATE_N] connect [[$flop($previous) findITerm CLK] getNet]
                set net [odb::dbNet_create $block ${name}_q]
                [$latch findITerm Q] connect $net
                puts "scan stitch: $name from $branch($previous) [$flop($previous) getName] to $branch($i) [$flop($i) getName]"
                incr latches
            }
        }
        scan_connect $flop($i) SCD $net
        puts $chains_out "$chain [string map {\\ {}} [$flop($i) getName]]"
        set previous $i
    }
    incr lockups $latches

    # the chain's last Q reaches the port through a buffer, in place of the tie that held it low
    set out_net [$port_term(scan_out,$chain) getNet]
    if {$out_net eq "NULL"} {
        set out_net [odb::dbNet_create $block "scan_out\[$chain\]"]
        $port_term(scan_out,$chain) connect $out_net
    }
    set driver_net $out_net
    set dropped {}
    set loads_allowed 0
    while {1} {
        set drivers {}
        set loads 0
        foreach iterm [$driver_net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {[llength $drivers] != 1 || $loads != $loads_allowed} {
            error "scan stitch: scan_out\[$chain\] is not held by a tie cell alone"
        }
        set driver [lindex $drivers 0]
        lappend dropped $driver
        set cell [[$driver getMaster] getName]
        if {$cell in {sg13g2_tielo sg13g2_tiehi}} {
            break
        }
        if {![regexp {^sg13g2_buf_[0-9]+$} $cell]} {
            error "scan stitch: scan_out\[$chain\] is driven by [$driver getName] ($cell)"
        }
        set driver_net [[$driver findITerm A] getNet]
        set loads_allowed 1
    }
    foreach driver $dropped {
        foreach iterm [$driver getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && $net ne $out_net && [$iterm isOutputSignal]} {
                odb::dbNet_destroy $net
            }
        }
        odb::dbInst_destroy $driver
    }
    # The buffer stands at the port, inside the core, so that the wire from the chain's last flop is a net
    # of the flow's own, which repair buffers and sizes; at the flop, the buffer drove the whole wire to
    # the port (311.9 fF from a size-1 buffer in the first placed run at 6.25 ns, over its 300 fF).
    set pin_box [$port_term(scan_out,$chain) getBBox]
    set core [$block getCoreArea]
    set buffer_x [expr {max([$core xMin], min([$core xMax] - 10000, ([$pin_box xMin] + [$pin_box xMax]) / 2))}]
    set buffer_y [expr {max([$core yMin], min([$core yMax] - 10000, ([$pin_box yMin] + [$pin_box yMax]) / 2))}]
    set buffer [scan_new_cell sg13g2_buf_1 scan_out_buf_$chain $buffer_x $buffer_y]
    [$buffer findITerm A] connect [scan_output_net $flop($previous) Q]
    [$buffer findITerm X] connect $out_net
    puts [format "scan stitch: chain %d, %d flops, %d lockup latches, %.0f um between flops" \
        $chain [llength $order] $latches [ord::dbu_to_microns $wire]]
}
close $chains_out

# input buffers on the scan_in ports, which the flow buffered before they had a net
for {set chain 0} {$chain < $chain_count} {incr chain} {
    insert_buffer -buffer_cell sg13g2_buf_1 -net [get_nets -of_objects [get_ports "scan_in\[$chain\]"]] \
        -buffer_name scan_in_buf_$chain -net_name scan_in_$chain
}

# The port buffers stay: repair would otherwise take a scan port's buffer out where it times the
# port's path as short (run 38 lost scan_in[7]'s, and the port then met logic unbuffered).
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set_dont_touch [get_cells "scan_in_buf_$chain scan_out_buf_$chain"]
}

# supplies of the new cells
global_connect

puts "scan stitch: $count flops in $chain_count chains, $lockups lockup latches, order in $chains_file"
