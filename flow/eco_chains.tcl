# scan chains of the routed base, as the golden netlist of the ECO must repeat them
read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]

# element behind a pin, through buffers and inverter pairs
proc chain_source {iterm} {
    set net [$iterm getNet]
    set inverted 0
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                if {$inverted} {
                    error "eco chains: [$bterm getName] reaches [[$iterm getInst] getName] inverted"
                }
                return [list port [$bterm getName]]
            }
        }
        set driver NULL
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq "NULL"} {
            error "eco chains: net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf_[0-9]+|dlygate4sd[0-9]_1)$} $cell]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^sg13g2_inv_[0-9]+$} $cell]} {
            set net [[$inst findITerm A] getNet]
            set inverted [expr {!$inverted}]
        } else {
            if {$inverted} {
                error "eco chains: [$inst getName] reaches [[$iterm getInst] getName] inverted"
            }
            return [list cell [$inst getName]]
        }
    }
}

# registers below a clock gate's output, through the tree's buffers and inverters
proc gated_registers {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            set inst [$term getInst]
            set cell [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(s?df|dl)} $cell]} {
                lappend found [$inst getName]
            } elseif {[regexp {^sg13g2_(buf|inv)_[0-9]+$} $cell]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    return [lsort $found]
}

set out [open $::env(ECO_CHAINS) w]
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]]} {
        continue
    } elseif {[regexp {^sg13g2_sdfrbpq?_[0-9]+$} $cell]} {
        set source [chain_source [$inst findITerm SCD]]
        set enable [chain_source [$inst findITerm SCE]]
        if {$enable ne {port scan_en}} {
            error "eco chains: [$inst getName] has its scan enable from $enable"
        }
        set box [$inst getBBox]
        puts $out [list flop [$inst getName] $cell {*}$source [ord::dbu_to_microns [$box xMin]] \
            [ord::dbu_to_microns [$box yMin]]]
    } elseif {$cell eq "sg13g2_dllrq_1"} {
        puts $out [list latch [$inst getName] $cell {*}[chain_source [$inst findITerm D]]]
    } elseif {$cell eq "sg13g2_slgcp_1"} {
        # each clock gate with the registers it clocks, so that the ECO's netlist can keep its name
        puts $out [list gate [$inst getName] {*}[gated_registers [[$inst findITerm GCLK] getNet]]]
    }
}
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        set net [$bterm getNet]
        set driver NULL
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        set inst [$driver getInst]
        puts $out [list output [$bterm getName] [$inst getName] [[$inst getMaster] getName] \
            {*}[chain_source [$inst findITerm A]]]
    }
}
close $out
