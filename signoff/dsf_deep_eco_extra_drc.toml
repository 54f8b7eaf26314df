# DRC of the derivative's ECO revision with the kit's extra rules, which its release run leaves out at
# this size; run with --only drc
include = ["signoff/dsf_deep.limits.toml"]
design = "eco/deep_design.json"
patience = 5

[files]
odb = "build/deep_eco/final/dsf_deep_top.odb"
gds = "build/deep_eco/final/dsf_deep_top.gds"
