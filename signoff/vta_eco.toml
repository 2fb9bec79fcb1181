include = ["signoff/vta.limits.toml", "signoff/vta_design.toml"]
name = "vta-eco"
design = "build/eco/design.json"

# release 1.2: STATUS[19] added by ECO to the routed release 1.1 layout; make
# eco-sources writes the patched copies and their design file
# clk_core at 800 MHz in func
[vars]
core_period = "1250"

[files]
synth = "build/eco/synth/vta.v"
def = "build/eco/flow/vta_final.def"
gds = "build/eco/flow/vta_final.gds"

# release 1.1's layout, rebuilt by make from its frozen sources
[frozen]
start = "build/flow/vta_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 40

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0247

[[goal]]
figure = "power_mw"
max = 52.0

# faulty versions of the RTL patch, each caught by the patched testbench
[[fault]]
patch = "tests/cases/eco_fault_no_set.patch"
build = "make eco-sources"
fails = "bench"

[[fault]]
patch = "tests/cases/eco_fault_no_clear.patch"
build = "make eco-sources"
fails = "bench"

[[fault]]
patch = "tests/cases/eco_fault_wrong_precedence.patch"
build = "make eco-sources"
fails = "bench"

[[fault]]
patch = "tests/cases/eco_fault_no_core_reset.patch"
build = "make eco-sources"
fails = "bench"
