include = "signoff/dsf.limits.toml"
design = "design.json"

[files]
synth = "build/dsf/synth/dsf_top.v"
def = "build/dsf/place/dsf_top.def"
