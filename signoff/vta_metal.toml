include = ["signoff/vta.limits.toml", "signoff/vta_design.toml"]
name = "vta-metal"
design = "build/metal/design.json"

# release 1.4.1: CNT_OVERFLOW, CNT_RANGE and CNT_EXPIRED saturate, changed on
# release 1.4's layout with its spare cells and wiring on M1 to M4 alone;
# make metal-sources writes the patched copies and their design file
# clk_core at 800 MHz in func
[vars]
core_period = "1250"
layout = "build/metal/flow"

[files]
synth = "build/metal/synth/vta.v"
def = "$layout/vta_final.def"
gds = "$layout/vta_final.gds"

# release 1.4's layout, rebuilt by make from its committed sources; the
# layers listed are held, so that the change draws on M1 to M4 and V1 to V3
# alone
[frozen]
start = "build/spare/flow/vta_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["V0", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "a metal-only change: the spare cells take the new logic, so the base layers, the clock tree and every wire above M4 stay as they are"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0247

[[goal]]
figure = "power_mw"
max = 52.0

# faulty versions of the RTL patch, each caught by the saturation trials of
# the own bench, which alone can preload a counter near all ones
[[fault]]
patch = "tests/cases/metal_fault_still_wraps.patch"
build = "make metal-sources"
command = "make metal-bench-saturate"
says = "0 passed, 1 failed"

[[fault]]
patch = "tests/cases/metal_fault_tiles_saturate.patch"
build = "make metal-sources"
command = "make metal-bench-saturate"
says = "0 passed, 1 failed"

[[fault]]
patch = "tests/cases/metal_fault_one_short.patch"
build = "make metal-sources"
command = "make metal-bench-saturate"
says = "0 passed, 1 failed"

[[fault]]
patch = "tests/cases/metal_fault_no_clear.patch"
build = "make metal-sources"
command = "make metal-bench-saturate"
says = "0 passed, 1 failed"
