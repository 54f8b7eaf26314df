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
# names from the sign-off's frozen report of run 36: gates that the ECO swept as dead, cells that
# its repair resized and moved, and the urgent flag, a new sink on a clock leaf
except = [
    "_24493_", "_25034_", "_25039_", "_25983_", "_26211_", "_26998_", "_26999_", "hold15793", "rebuffer11529",
    "_24476_", "_24487_", "_24801_", "_24807_", "_25251_", "_25256_", "_25257_", "_25264_", "_25266_",
    "_25485_", "_25723_", "_25728_", "_25732_", "_26671_", "fanout15407", "fanout15408", "fanout15415",
    "fanout15673", "fanout15708", "fanout15713", "rebuffer7590", "rebuffer7594", "rebuffer7831",
    "rebuffer7894", "remap13592", "remap13700", "u_bank_arb.row_active$_DFFE_PP0P_",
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
