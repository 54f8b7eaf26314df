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
reason = "the ECO revision keeps the base's macros, pins, clock tree and power grid; only new gates are placed"

[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_disturbed"
value = "cells_moved + cells_resized"
max = 300
