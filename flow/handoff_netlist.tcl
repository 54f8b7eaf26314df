# The hand-off netlist: every instance of the final database that has a signal pin, so that the antenna
# diodes on port and internal nets load them in the chip's timing as they do in the sign-off's. Fill and
# decap cells, whose pins are all supply pins, are left out.
read_db $::env(HANDOFF_ODB)

set supply_only {}
set diodes 0
foreach master [lsort -unique [lmap instance [[ord::get_db_block] getInsts] {$instance getMaster}]] {
    set signal 0
    foreach terminal [$master getMTerms] {
        if {[$terminal getSigType] ni {POWER GROUND}} {
            set signal 1
        }
    }
    if {!$signal} {
        lappend supply_only [$master getName]
    }
}
foreach instance [[ord::get_db_block] getInsts] {
    if {[[$instance getMaster] getType] eq "CORE_ANTENNACELL"} {
        incr diodes
    }
}
write_verilog -remove_cells $supply_only $::env(HANDOFF_NETLIST)
puts "handoff netlist: $::env(HANDOFF_NETLIST) with $diodes antenna cells; left out [join [lsort $supply_only] {, }]"
