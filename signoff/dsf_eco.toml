include = ["signoff/dsf.limits.toml", "signoff/dsf_layout.toml", "signoff/dsf_common.toml", "signoff/dsf_bank_pins.toml",
    "signoff/dsf_grade133.toml", "signoff/dsf_eco_frozen.toml"]
design = "eco/design.json"
patience = 5

[files]
synth = "build/eco/synth/dsf_top.v"
odb = "build/eco/final/dsf_top.odb"
gds = "build/eco/final/dsf_top.gds"
