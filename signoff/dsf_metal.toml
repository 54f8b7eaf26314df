include = ["signoff/dsf.limits.toml", "signoff/dsf_layout.toml", "signoff/dsf_common.toml", "signoff/dsf_bank_pins.toml",
    "signoff/dsf_grade133.toml", "signoff/dsf_metal_frozen.toml"]
design = "eco/metal_design.json"
patience = 5

[files]
synth = "build/metal/synth/dsf_top.v"
odb = "build/metal/final/dsf_top.odb"
gds = "build/metal/final/dsf_top.gds"
