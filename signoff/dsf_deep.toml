# the derivative with 512-word banks and four slots, at the 133 MHz grade alone
include = ["signoff/dsf_deep.limits.toml", "signoff/dsf_deep_layout.toml", "signoff/dsf_common.toml",
    "signoff/dsf_deep_bank_pins.toml", "signoff/dsf_grade133.toml"]
design = "deep/design.json"
patience = 5

[files]
synth = "build/deep/synth/dsf_deep_top.v"
odb = "build/deep/final/dsf_deep_top.odb"
gds = "build/deep/final/dsf_deep_top.gds"
