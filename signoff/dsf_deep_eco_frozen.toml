# frozen tables and change goals of the derivative's ECO revision

[frozen]
start = "build/deep/final/dsf_deep_top.odb"
keep = ["pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["TopMetal1", "TopVia1"]
# names from the frozen check's snapshots of run 129e (runs/frozen_changes.py on its sign-off folder): gates
# that the ECO swept as dead, the cells that its legalisation moved by a site or two, and the urgent
# flag, a new sink on a leaf of the derivative's tree. No clock pin changes driver, no cell joins the
# clock network, and no spare cell is among them. They hold while the derivative and its ECO stay
# deterministic at eight threads.
except = [
    "_24458_",
    "_24807_",
    "_24833_",
    "_25475_",
    "_25506_",
    "_26383_",
    "_26384_",
    "_26222_",
    "load_slew72840",
    "load_slew72909",
    "load_slew72914",
    "load_slew72978",
    "load_slew73038",
    "load_slew73040",
    "load_slew73070",
    "load_slew73103",
    "load_slew73125",
    "load_slew73126",
    "load_slew73170",
    "load_slew73201",
    "load_slew73213",
    "load_slew73244",
    "load_slew73282",
    "load_slew73393",
    "rebuffer78102",
    "rebuffer79266",
    "rebuffer79441",
    "rebuffer79443",
    "rebuffer79460",
    "u_dsf.u_packer.next_set\\[1\\]$_DFFE_PP0P_",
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
