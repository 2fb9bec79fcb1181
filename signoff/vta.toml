include = ["signoff/vta.limits.toml", "signoff/vta_design.toml"]
design = "design.json"

[files]
synth = "build/synth/vta.v"
def = "build/flow/vta_final.def"
gds = "build/flow/vta_final.gds"
