# frozen tables and change goals of the ECO revision, shared by its two speed grades

[frozen]
start = "build/dsf/final/dsf_top.odb"
keep = ["pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["TopMetal1", "TopVia1"]
# names from the frozen check's snapshots of run 56e (runs/frozen_changes.py on its sign-off folder): gates
# that the ECO swept as dead, cells that its legalisation moved, the urgent flag (a new sink on a clock
# leaf), the clock gate that the ECO's synthesis split off a base gate with the buffer behind it, and
# that gate's registers. No spare cell is among them. They hold while the base and ECO flows stay
# deterministic at six threads.
except = [
    "_24272_",
    "_24592_",
    "_24607_",
    "_24636_",
    "_26313_",
    "_26314_",
    "_26319_",
    "_26527_",
    "_24652_",
    "_25357_",
    "_25367_",
    "_26358_",
    "_28285_",
    "rebuffer3324",
    "rebuffer67248",
    "u_framer.row_urgent$_DFF_PP0_",
    "u_bank_arb.parity_row\\[1\\]\\[0\\]$_DFFE_PP0P_",
    "u_bank_arb.parity_row\\[1\\]\\[1\\]$_DFFE_PP0P_",
    "u_bank_arb.parity_row\\[1\\]\\[2\\]$_DFFE_PP0P_",
    "u_bank_arb.parity_row\\[1\\]\\[3\\]$_DFFE_PP0P_",
    "eco_clockgate_0",
    "eco_gate_buffer_0_0",
]
reason = "the ECO revision keeps the base's macros, pins, clock tree and power grid. The cells listed are the change itself, which the goals count; the Metal5 straps share their layer with signal wires, so a script of the project compares the supply nets' shapes"

[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_disturbed"
value = "cells_moved + cells_resized"
max = 300
