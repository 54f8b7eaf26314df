# DRC with the kit's extra rules, which the release run leaves out at this size;
# run with --only drc, and with -D layout=build/eco/final or build/metal/final for the other revisions
include = ["signoff/dsf.limits.toml"]
design = "design.json"
patience = 5

[vars]
layout = "build/dsf/final"

[files]
odb = "$layout/dsf_top.odb"
gds = "$layout/dsf_top.gds"
