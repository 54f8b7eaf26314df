# the derivative's ECO revision, urgent row reads on the derivative's routed database, at 133 MHz alone
include = ["signoff/dsf_deep.limits.toml", "signoff/dsf_deep_layout.toml", "signoff/dsf_common.toml",
    "signoff/dsf_deep_bank_pins.toml", "signoff/dsf_grade133.toml", "signoff/dsf_deep_eco_frozen.toml"]
design = "eco/deep_design.json"
patience = 5

[files]
synth = "build/deep_eco/synth/dsf_deep_top.v"
odb = "build/deep_eco/final/dsf_deep_top.odb"
gds = "build/deep_eco/final/dsf_deep_top.gds"
