include = ["signoff/dsf.limits.toml", "signoff/dsf_layout.toml", "signoff/dsf_common.toml", "signoff/dsf_bank_pins.toml",
    "signoff/dsf_grade133.toml"]
design = "design.json"
patience = 5

[files]
synth = "build/dsf/synth/dsf_top.v"
odb = "build/dsf/final/dsf_top.odb"
gds = "build/dsf/final/dsf_top.gds"
