# golden netlist of the ECO: the resynthesised netlist with the base's scan flops, chains and lockup
# latch, and new flops appended to the shortest chain nearest their logic
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macro [expr {[info exists ::env(DSF_MACRO)] ? $::env(DSF_MACRO) : "RM_IHPSG13_1P_256x64_c2_bm_bist"}]
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$macro.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/${macro}_slow_1p08V_125C.lib
read_verilog $::env(ECO_SYNTH)
link_design [expr {[info exists ::env(ECO_TOP)] ? $::env(ECO_TOP) : "dsf_top"}]
source [file dirname [info script]]/clock_gates.tcl
set block [ord::get_db_block]
set db [ord::get_db]

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "eco golden: no port $name"
    }
    return [$bterm getNet]
}

proc output_net {inst} {
    foreach pin {Q X Y} {
        set term [$inst findITerm $pin]
        if {$term ne "NULL"} {
            return [$term getNet]
        }
    }
    error "eco golden: [$inst getName] has no output"
}

# a flop becomes its scan cell: the pins differ in number, so the instance is made again
proc scan_cell {inst cell} {
    set block [ord::get_db_block]
    set name [$inst getName]
    set nets {}
    foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL" && ![$term isSpecial]} {
            dict set nets [[$term getMTerm] getName] [$term getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    dict for {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    return $inst
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco golden: $name of the base is not in the new netlist"
    }
    return $inst
}

# chain description of the base
set chains [open $::env(ECO_CHAINS)]
set flops {}
set latches {}
set outputs {}
set base_gates {}
while {[gets $chains line] >= 0} {
    switch [lindex $line 0] {
        flop {lappend flops $line}
        latch {lappend latches $line}
        output {lappend outputs $line}
        gate {lappend base_gates $line}
    }
}
close $chains

# Clock gates keep the base's names
# Synthesis numbers its clock gates in order, so a register bank that the ECO's synthesis gates
# differently shifts the names of every later gate (three fewer in the first ECO on the 160 MHz
# base), and the netlist update would take the shifted gates as new cells. Gates are matched to base
# gates by the registers they share, the largest shares first, and take the base gate's name; where
# the ECO's synthesis splits a base gate's registers, the smaller share keeps a new name.
set register_gate [dict create]
foreach line $base_gates {
    foreach register [lrange $line 2 end] {
        dict set register_gate $register [lindex $line 1]
    }
}
set pairs {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        continue
    }
    set votes [dict create]
    foreach term [[[$inst findITerm GCLK] getNet] getITerms] {
        set register [[$term getInst] getName]
        if {[$term isInputSignal] && [dict exists $register_gate $register]} {
            dict incr votes [dict get $register_gate $register]
        }
    }
    dict for {name count} $votes {
        lappend pairs [list $count [$inst getName] $name]
    }
}

# the largest shares of registers are matched first, each gate and each base name once
set renames {}
set matched [dict create]
set claimed [dict create]
foreach pair [lsort -integer -decreasing -index 0 [lsort -index 1 $pairs]] {
    lassign $pair count gate name
    if {[dict exists $matched $gate] || [dict exists $claimed $name]} {
        continue
    }
    dict set matched $gate 1
    dict set claimed $name 1
    if {$gate ne $name} {
        lappend renames [list [$block findInst $gate] $name]
    }
}

# every cell that holds a name to be taken steps aside first; one that takes none keeps a new name
set index 0
foreach rename $renames {
    set holder [$block findInst [lindex $rename 1]]
    if {$holder ne "NULL" && [lsearch -exact [lmap r $renames {lindex $r 0}] $holder] < 0} {
        $holder rename "eco_clockgate_$index"
        incr index
    }
}
foreach rename $renames {
    [lindex $rename 0] rename "eco_clockgate_$index"
    incr index
}
foreach rename $renames {
    lassign $rename inst name
    if {[$block findInst $name] ne "NULL"} {
        error "eco golden: clock gate name $name is still held by another cell"
    }
    $inst rename $name
}
puts "eco golden: [llength $renames] clock gates take the name of the base gate of their registers, [llength $base_gates] base gates"

# registers on their base gates
# The clock tree is frozen, so a register that the ECO's synthesis clocks from another gate than the
# base's goes back to its base gate, and a multiplexer before D holds it while its own enable is low.
# The base gate's enable must cover that enable, which the equivalence check of the ECO proves.
proc gate_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal] && [[[$term getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
            return [$term getInst]
        }
    }
    return NULL
}
set held_registers 0
foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || ![regexp {^sg13g2_s?df} [[$inst getMaster] getName]] || [$clock getNet] eq "NULL"} {
        continue
    }
    set gate [gate_driver [$clock getNet]]
    set name [$inst getName]
    set base_gate [expr {[dict exists $register_gate $name] ? [dict get $register_gate $name] : ""}]
    set gate_name [expr {$gate eq "NULL" ? "" : [$gate getName]}]
    if {$gate_name eq $base_gate} {
        continue
    }
    # A register that synthesis left free keeps its enable in its own multiplexer, so the base's gated
    # clock can serve it where that gate's enable covers its own. The sign-off's equivalence check proves
    # that it does.
    # Where the ECO has no gate of that name, the base gate is put back held open, so that the clock tree
    # stays the base's and the register's own multiplexer does the enabling.
    if {$gate eq "NULL"} {
        set owner [$block findInst $base_gate]
        if {$owner eq "NULL"} {
            set owner [odb::dbInst_create $block [$db findMaster sg13g2_slgcp_1] $base_gate]
            set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] "eco_open_tie_$held_registers"]
            set open [odb::dbNet_create $block "eco_open_$held_registers"]
            [$tie findITerm L_HI] connect $open
            [$owner findITerm GATE] connect $open
            [$owner findITerm SCE] connect [port_net test_mode]
            [$owner findITerm CLK] connect [$clock getNet]
            [$owner findITerm GCLK] connect [odb::dbNet_create $block "eco_open_clock_$held_registers"]
            puts "eco golden: base gate $base_gate put back, held open, for $name"
            incr held_registers
        }
        $clock connect [[$owner findITerm GCLK] getNet]
        puts "eco golden: $name runs free in the ECO, back behind $base_gate"
        continue
    }
    if {$base_gate eq ""} {
        set target [[$gate findITerm CLK] getNet]
        if {[gate_driver $target] ne "NULL" || [llength [$target getBTerms]] == 0} {
            error "eco golden: no free-running clock for $name"
        }
    } else {
        set owner [$block findInst $base_gate]
        if {$owner eq "NULL"} {
            error "eco golden: the base gate $base_gate of $name is not in the ECO's netlist"
        }
        set target [[$owner findITerm GCLK] getNet]
    }
    set data [[$inst findITerm D] getNet]
    set hold [odb::dbNet_create $block "eco_hold_$held_registers"]
    set mux [odb::dbInst_create $block [$db findMaster sg13g2_mux2_1] "eco_hold_mux_$held_registers"]
    [$mux findITerm A0] connect [output_net $inst]
    [$mux findITerm A1] connect $data
    [$mux findITerm S] connect [[$gate findITerm GATE] getNet]
    [$mux findITerm X] connect $hold
    [$inst findITerm D] connect $hold
    $clock connect $target
    puts "eco golden: $name from $gate_name back to [expr {$base_gate eq "" ? [$target getName] : $base_gate}], held by eco_hold_mux_$held_registers"
    incr held_registers
}
set gates_removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        continue
    }
    set loads [lmap term [[[$inst findITerm GCLK] getNet] getITerms] {expr {[$term isInputSignal] ? 1 : [continue]}}]
    if {[llength $loads] == 0} {
        set output [[$inst findITerm GCLK] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr gates_removed
    }
}
puts "eco golden: $held_registers registers kept on their base clock, $gates_removed clock gates of the ECO's synthesis left out"
set scan_enable [port_net scan_en]

# source of a chain element in the golden netlist
proc source_net {kind name} {
    if {$kind eq "port"} {
        return [port_net $name]
    }
    return [output_net [find_inst $name]]
}

# lockup latches, clocked as the flop ahead of them
foreach line $latches {
    lassign $line - name cell kind source
    set previous [find_inst $source]
    set latch [odb::dbInst_create $block [$db findMaster $cell] $name]
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] ${name}_tie]
    set high [odb::dbNet_create $block ${name}_reset]
    [$tie findITerm L_HI] connect $high
    [$latch findITerm RESET_B] connect $high
    [$latch findITerm D] connect [output_net $previous]
    [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
    [$latch findITerm Q] connect [odb::dbNet_create $block ${name}_q]
}

# base flops take their cell and chain
set known {}
foreach line $flops {
    lassign $line - name cell kind source x y
    set inst [scan_cell [find_inst $name] $cell]
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect [source_net $kind $source]
    dict set known $name [list $x $y]
}

# chain members, walked back from each scan output
set chain_last {}
set chain_members {}
set follower {}
foreach line [concat $flops $latches] {
    dict set follower [lindex $line 4] [list flop [lindex $line 1]]
}
foreach line $outputs {
    lassign $line - port driver cell kind source
    dict set chain_last $port [list $driver $cell $source]
    dict set follower $source [list output $port]
    set members {}
    set element $source
    while {$kind eq "cell"} {
        lappend members $element
        set found ""
        foreach entry [concat $flops $latches] {
            if {[lindex $entry 1] eq $element} {
                set found $entry
                break
            }
        }
        if {$found eq ""} {
            error "eco golden: chain of $port breaks at $element"
        }
        set kind [lindex $found 3]
        set element [lindex $found 4]
    }
    dict set chain_members $port $members
}

# registers that feed a new flop's data input
proc feeding_registers {inst known} {
    set found {}
    set seen {}
    set queue [list [[$inst findITerm D] getNet]]
    while {[llength $queue] > 0 && [dict size $seen] < 2000} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach term [$net getITerms] {
            if {![$term isOutputSignal]} {
                continue
            }
            set driver [$term getInst]
            if {[dict exists $known [$driver getName]]} {
                lappend found [dict get $known [$driver getName]]
                continue
            }
            foreach input [$driver getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend queue [$input getNet]
                }
            }
        }
    }
    return $found
}

# registers that a new flop's output reaches through at most six gates
proc fed_registers {inst known} {
    set found {}
    set seen {}
    set level [list [output_net $inst]]
    for {set depth 0} {$depth <= 6 && [llength $level] > 0} {incr depth} {
        set next {}
        foreach net $level {
            if {[dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            foreach term [$net getITerms] {
                if {![$term isInputSignal]} {
                    continue
                }
                set load [$term getInst]
                if {[dict exists $known [$load getName]]} {
                    lappend found [dict get $known [$load getName]]
                    continue
                }
                if {[[$load getMaster] isBlock] || [regexp {^sg13g2_(s?df|dl)} [[$load getMaster] getName]]} {
                    continue
                }
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set level $next
    }
    return [lsort -unique $found]
}

# A new flop joins a shortest chain after the flop of it that lies nearest the registers feeding it,
# so that its scan wires stay short. Where the flop is to be placed among its loads
# (ECO_CHAIN_NEIGHBOUR=loads), the registers that it reaches choose instead, so that its output,
# which launches the loop into the banks, carries no scan wire back to the logic that feeds it.
set neighbour [expr {[info exists ::env(ECO_CHAIN_NEIGHBOUR)] ? $::env(ECO_CHAIN_NEIGHBOUR) : "drivers"}]
if {$neighbour ni {drivers loads}} {
    error "eco golden: ECO_CHAIN_NEIGHBOUR is $neighbour, not drivers or loads"
}
set added 0
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {![regexp {^sg13g2_dfrbp(q?)_[0-9]+$} $cell -> plain]} {
        continue
    }
    if {$neighbour eq "loads"} {
        set places [fed_registers $inst $known]
    } else {
        set places [feeding_registers $inst $known]
    }
    if {[llength $places] == 0} {
        error "eco golden: no base register on the $neighbour side of [$inst getName]"
    }
    set x [expr {[tcl::mathop::+ {*}[lmap p $places {lindex $p 0}]] / [llength $places]}]
    set y [expr {[tcl::mathop::+ {*}[lmap p $places {lindex $p 1}]] / [llength $places]}]
    set shortest [tcl::mathfunc::min {*}[lmap m [dict values $chain_members] {llength $m}]]
    set best ""
    dict for {port members} $chain_members {
        if {[llength $members] != $shortest} {
            continue
        }
        foreach member $members {
            if {![dict exists $known $member]} {
                continue
            }
            lassign [dict get $known $member] member_x member_y
            set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $port $member]
            }
        }
    }
    lassign $best distance port previous
    set name [$inst getName]
    set inst [scan_cell $inst [expr {$plain eq "q" ? "sg13g2_sdfrbpq_1" : "sg13g2_sdfrbp_1"}]]
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect [output_net [find_inst $previous]]
    lassign [dict get $follower $previous] kind next
    if {$kind eq "flop"} {
        [[find_inst $next] findITerm SCD] connect [output_net $inst]
    } else {
        dict set chain_last $next [lreplace [dict get $chain_last $next] 2 2 $name]
    }
    dict set follower $previous [list flop $name]
    dict set follower $name [list $kind $next]
    set members [dict get $chain_members $port]
    set index [lsearch -exact $members $previous]
    dict set chain_members $port [linsert $members $index $name]
    dict set known $name [list $x $y]
    puts [format "eco golden: %s joins the chain of %s after %s, %.0f um from it; %d elements" \
        $name $port $previous $distance [llength [dict get $chain_members $port]]]
    puts [format "eco golden: %d base registers on the %s side of %s, mean place %.0f %.0f um" \
        [llength $places] $neighbour $name $x $y]
    incr added
}

# scan outputs from the chain ends, through the base's buffers
dict for {port end} $chain_last {
    lassign $end driver cell last
    set net [port_net $port]
    foreach term [$net getITerms] {
        $term disconnect
    }
    set buffer [odb::dbInst_create $block [$db findMaster $cell] $driver]
    [$buffer findITerm A] connect [output_net [find_inst $last]]
    [$buffer findITerm X] connect $net
}

# chain order for the scan shift test, scan input first, as the base flow writes it
set latch_names [lmap line $latches {lindex $line 1}]
set order [open $::env(ECO_GOLDEN_CHAINS) w]
dict for {port members} $chain_members {
    regexp {\[([0-9]+)\]} $port -> chain
    foreach member [lreverse $members] {
        if {[lsearch -exact $latch_names $member] < 0} {
            puts $order "$chain [string map {\\ {}} $member]"
        }
    }
}
close $order

puts "eco golden: [llength $flops] base flops, $added new, [llength $latches] lockup latches"
write_verilog $::env(ECO_GOLDEN)
