# frozen tables and change goals of the derivative's ECO revision

[frozen]
start = "build/deep/final/dsf_deep_top.odb"
keep = ["pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["TopMetal1", "TopVia1"]
# names from the frozen check's snapshots of run 119e (runs/frozen_changes.py on its sign-off folder): gates
# that the ECO swept as dead, and the urgent flag, a new sink on a leaf of the derivative's tree. No cell
# moved or was resized, no clock pin changes driver, no cell joins the clock network, and no spare cell
# is among them. They hold while the derivative and its ECO stay deterministic at eight threads.
except = [
    "_24458_",
    "_24807_",
    "_24833_",
    "_25475_",
    "_25506_",
    "_26383_",
    "_26384_",
    "u_dsf.u_framer.row_urgent$_DFF_PP0_",
]
reason = "the derivative's ECO revision keeps the derivative's macros, pins, clock tree and power grid. The cells listed are the change itself, which the goals count; the Metal5 straps share their layer with signal wires, so a script of the project compares the supply nets' shapes"

[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_disturbed"
value = "cells_moved + cells_resized"
max = 300
