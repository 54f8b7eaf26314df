include = ["signoff/dsf.limits.toml", "signoff/dsf_layout.toml", "signoff/dsf_common.toml"]
design = "eco/metal_design.json"
patience = 5

[files]
synth = "build/metal/synth/dsf_top.v"
odb = "build/metal/final/dsf_top.odb"
gds = "build/metal/final/dsf_top.gds"

# frozen layout and goals of the metal change
