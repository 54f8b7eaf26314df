# DRC of the derivative with the kit's extra rules, which its release run leaves out at this size;
# run with --only drc
include = ["signoff/dsf_deep.limits.toml"]
design = "deep/design.json"
patience = 5

[files]
odb = "build/deep/final/dsf_deep_top.odb"
gds = "build/deep/final/dsf_deep_top.gds"
