# frozen tables and change goals of the ECO revision, shared by its two speed grades

[frozen]
start = "build/dsf/final/dsf_top.odb"
keep = ["pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["TopMetal1", "TopVia1"]
# names from the frozen check's snapshots of run 124e (runs/frozen_changes.py on its sign-off folder): gates
# and repair buffers that the ECO swept as dead, the cell that its legalisation moved, and the urgent
# flag, a new sink on a clock leaf. No clock pin changes driver and no cell joins the clock network, and
# no spare cell is among them. They hold while the base and ECO flows stay deterministic at six threads.
except = [
    "_24667_",
    "_24970_",
    "_25652_",
    "_25884_",
    "_26107_",
    "_47471_",
    "_47472_",
    "_47476_",
    "_47478_",
    "_47480_",
    "_47482_",
    "_47484_",
    "rebuffer65703",
    "remap67121",
    "rebuffer70059",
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
