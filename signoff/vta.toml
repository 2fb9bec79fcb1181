include = ["signoff/vta.limits.toml", "signoff/vta_design.toml"]
design = "design.json"

# clk_core at 800 MHz in func
[vars]
core_period = "1250"

[files]
synth = "build/synth/vta.v"
def = "build/flow/vta_final.def"
gds = "build/flow/vta_final.gds"
