include = ["signoff/dsf.limits.toml", "signoff/dsf_layout.toml", "signoff/dsf_common.toml"]
design = "eco/design.json"
patience = 5

[files]
synth = "build/eco/synth/dsf_top.v"
odb = "build/eco/final/dsf_top.odb"
gds = "build/eco/final/dsf_top.gds"

[frozen]
start = "build/dsf/final/dsf_top.odb"
keep = ["pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["TopMetal1", "TopVia1"]
# names from the frozen check's snapshots of run 44 (runs/frozen_changes.py on its sign-off folder): gates
# that the ECO swept as dead, cells that its legalisation moved, and the urgent flag, a new sink on a
# clock leaf. No spare cell is among them. They hold while the base and ECO flows stay deterministic at
# six threads.
except = [
    "_25039_",
    "_25983_",
    "_26211_",
    "_26998_",
    "_26999_",
    "rebuffer54349",
    "rebuffer54371",
    "_24476_",
    "_24484_",
    "_24487_",
    "_24789_",
    "_24801_",
    "_25259_",
    "_25479_",
    "_25485_",
    "_25730_",
    "_27828_",
    "_27997_",
    "_27999_",
    "_28027_",
    "_34490_",
    "_39057_",
    "_39802_",
    "fanout50455",
    "load_slew47425",
    "load_slew49959",
    "load_slew50346",
    "rebuffer53311",
    "rebuffer54082",
    "rebuffer54381",
    "rebuffer54485",
    "rebuffer54988",
    "remap53715",
    "u_bank_arb.row_active$_DFFE_PP0P_",
    "u_packer.acc\\[17\\]$_DFFE_PP0P_",
    "u_packer.acc\\[76\\]$_DFFE_PP0P_",
    "u_packer.entry\\[0\\]\\[21\\]$_DFFE_PP_",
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
