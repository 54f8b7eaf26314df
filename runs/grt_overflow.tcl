# global route of a final database's placement with the flow's layers and iterations, for the overflow
# that the placement leaves; the detailed wires are taken off in this session only, nothing is written
# env: GRT_ODB
read_db $::env(GRT_ODB)
source [file dirname [info script]]/../flow/global_route.tcl
remove_fillers
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -congestion_iterations 100 -verbose
