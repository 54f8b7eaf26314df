# frozen tables and change goals of the ECO revision, shared by its two speed grades

[frozen]
start = "build/dsf/final/dsf_top.odb"
keep = ["pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["TopMetal1", "TopVia1"]
# names from the frozen check's snapshots of runs 83e and 84e (runs/frozen_changes.py on their sign-off folders; the same list): gates
# that the ECO swept as dead, cells that its legalisation moved, and the urgent flag, a new sink on a
# clock leaf. No clock pin changes driver and no cell joins the clock network, and no spare cell is among
# them. They hold while the base and ECO flows stay deterministic at six threads.
except = [
    "_24272_",
    "_24592_",
    "_24607_",
    "_24636_",
    "_26313_",
    "_26314_",
    "_26319_",
    "_26527_",
    "_27182_",
    "_27184_",
    "fanout66704",
    "fanout66730",
    "input3697",
    "load_slew58898",
    "rebuffer61920",
    "rebuffer63449",
    "rebuffer63677",
    "u_packer.entry\\[0\\]\\[20\\]$_DFFE_PP_",
    "u_framer.row_urgent$_DFF_PP0_",
]
reason = "the ECO revision keeps the base's macros, pins, clock tree and power grid. The cells listed are the change itself, which the goals count; the Metal5 straps share their layer with signal wires, so a script of the project compares the supply nets' shapes"

[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_disturbed"
value = "cells_moved + cells_resized"
max = 300
