# the metal revision at the 160 MHz grade: the same netlist, layout and GDS as signoff/dsf_metal.toml
include = ["signoff/dsf_160.limits.toml", "signoff/dsf_layout.toml", "signoff/dsf_common.toml", "signoff/dsf_bank_pins.toml",
    "signoff/dsf_grade160.toml", "signoff/dsf_metal_frozen.toml"]
design = "eco/metal_design.json"
patience = 5

[files]
synth = "build/metal/synth/dsf_top.v"
odb = "build/metal/final/dsf_top.odb"
gds = "build/metal/final/dsf_top.gds"
