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
# names from the frozen check's snapshots of run 40 (runs/frozen_changes.py on its sign-off folder): gates
# that the ECO swept as dead, cells that its legalisation moved, and the urgent flag, a new sink on a
# clock leaf. They hold while the base and ECO flows stay deterministic at six threads.
except = [
    "_24493_",
    "_25039_",
    "_26211_",
    "_26998_",
    "_26999_",
    "_24476_",
    "_25485_",
    "_26518_",
    "_27757_",
    "_28005_",
    "_28078_",
    "fanout47290",
    "load_slew49191",
    "load_slew49346",
    "rebuffer52443",
    "rebuffer54649",
    "rebuffer55034",
    "remap54797",
    "u_buffer.g_bank\\[3\\].u_bank.u_macro_464",
    "u_packer.acc\\[25\\]$_DFFE_PP0P_",
    "u_packer.acc\\[51\\]$_DFFE_PP0P_",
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
