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
