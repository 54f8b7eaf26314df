read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]

# Seen to fail on a copy of the database with two more register clock pins moved onto
# clknet_leaf_11_core_clk, which then drove 10.
set limit 8

set root [$block findBTerm core_clk]
if {$root eq "NULL"} {
    puts "FAIL clock_fanout no core_clk port"
    exit
}

# walk the tree from core_clk through buffers, inverters and clock gates
# Antenna diodes are left out of the count, as in the Liberty fanout limit.
set queue [list [$root getNet]]
set nets 0
set worst 0
set crowded {}
while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    incr nets
    set sinks 0
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
            continue
        }
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_antenna* $master]} {
            continue
        }
        incr sinks
        set through [regexp {^sg13g2_(buf|inv)_} $master]
        if {[string match sg13g2_slgcp_* $master] && [[$term getMTerm] getName] eq "CLK"} {
            set through 1
        }
        if {$through} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    if {$sinks > $limit} {
        lappend crowded "[$net getName] ($sinks)"
    }
    if {$sinks > $worst} {
        set worst $sinks
        set worst_net [$net getName]
    }
}

if {$nets < 2} {
    puts "FAIL clock_fanout core_clk reaches no tree"
} elseif {[llength $crowded] > 0} {
    puts "FAIL clock_fanout [llength $crowded] clock nets over $limit pins: [join [lrange $crowded 0 4] {, }]"
} else {
    puts "pass clock_fanout $nets clock nets, largest fanout $worst ($worst_net)"
}
