set block [ord::get_db_block]
set test_mode [$block findNet test_mode]

# synthesis ties the test pin of the clock gates it infers low; scan shift needs them open
set moved 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        continue
    }
    set test_pin [$inst findITerm SCE]
    set net [$test_pin getNet]
    if {$net eq "NULL" || $net eq $test_mode} {
        continue
    }
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] eq "sg13g2_tielo"} {
            $test_pin disconnect
            $test_pin connect $test_mode
            incr moved
            break
        }
    }
}
puts "clock gates: $moved test pins moved to test_mode"

# One gate for each enable
# Synthesis puts at most eight registers behind a gate, for its fanout limit, so one enable came as up
# to 192 gates, 1,184 in all (run 34). Each gate's clock pin switches every cycle, and the tree has to
# reach every gate: the gates and the tree above them drew 9.9 mW of the 13.1 mW of the clock network.
# Gates of one enable, test pin and clock are the same function, so all but one are removed, and the
# kept gate drives all their registers; the tree builder puts a tree below it, which switches only
# while the enable is on. The gate with the least name is kept, so that the netlist of the ECO
# revision keeps the same gates.
set groups [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        continue
    }
    set key {}
    foreach pin {GATE SCE CLK} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} {
            error "clock gates: [$inst getName]/$pin is not connected"
        }
        lappend key [$net getName]
    }
    dict lappend groups $key [$inst getName]
}
set before 0
set after 0
dict for {key names} $groups {
    set names [lsort -dictionary $names]
    incr before [llength $names]
    incr after
    set keep [[$block findInst [lindex $names 0]] findITerm GCLK]
    set clock [$keep getNet]
    foreach name [lrange $names 1 end] {
        set inst [$block findInst $name]
        set net [[$inst findITerm GCLK] getNet]
        foreach term [$net getITerms] {
            if {[$term getInst] ne $inst} {
                $term disconnect
                $term connect $clock
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}
puts "clock gates: $before gates of [dict size $groups] enables merged into $after"
