# frozen tables and change goals of the ECO revision, shared by its two speed grades

[frozen]
start = "build/dsf/final/dsf_top.odb"
keep = ["pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["TopMetal1", "TopVia1"]
# names from the frozen check's snapshots of run 51e (runs/frozen_changes.py on its sign-off folder): gates
# that the ECO swept as dead, cells that its legalisation moved, and the urgent flag, a new sink on a
# clock leaf. No spare cell is among them. They hold while the base and ECO flows stay deterministic at
# six threads.
except = [
    "_24383_",
    "_24678_",
    "_25188_",
    "_25206_",
    "_25226_",
    "_25695_",
    "rebuffer69050",
    "rebuffer69090",
    "rebuffer69105",
    "_24379_",
    "_24673_",
    "_24695_",
    "_24698_",
    "_25202_",
    "_25205_",
    "_25223_",
    "_25225_",
    "_25231_",
    "_25232_",
    "_25453_",
    "_25454_",
    "_25673_",
    "_25674_",
    "_26124_",
    "fanout71513",
    "load_slew62319",
    "load_slew62516",
    "rebuffer66520",
    "rebuffer68116",
    "rebuffer69035",
    "rebuffer69052",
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
