include = ["signoff/vta_fast.limits.toml", "signoff/vta_design.toml"]
name = "vta-fast"
design = "build/fast/design.json"

# release 1.3: release 1.2's function and sources with clk_core at 937.5 MHz
# in func; make fast-sources writes the patched copies and their design file
[vars]
core_period = "1066"

[files]
synth = "build/fast/synth/vta.v"
def = "build/fast/flow/vta_final.def"
gds = "build/fast/flow/vta_final.gds"

# the footprint of release 1.2, whose layout make rebuilds beside the grade's
[frozen]
start = "build/eco/flow/vta_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade drops into release 1.2's place in the SoC, so its ports, pins and outline stay as they are"

[[goal]]
figure = "placed_cells"
max = 52000

[[goal]]
figure = "power_mw"
max = 56.0
