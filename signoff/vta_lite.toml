include = ["signoff/vta_lite.limits.toml", "signoff/vta_design.toml"]
name = "vta-lite"
design = "build/lite/design.json"

# release 1.7 of vta-lite: release 1.4.1's function with a four-entry
# in-flight buffer and the table's new hash and probes without a window,
# laid out as a new base in release 1.5's outline; make lite-sources writes
# the patched copies and their design file
# clk_core at 800 MHz in func
[vars]
core_period = "1250"
layout = "build/lite/flow"

[files]
synth = "build/lite/synth/vta.v"
def = "$layout/vta_final.def"
gds = "$layout/vta_final.gds"

# release 1.4's 110 ps margin for metal-only changes, which the layout keeps
# by closing at 1,140 ps
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.110

# at most release 1.4.1's power on the same workload
[[goal]]
figure = "power_mw"
max = 45.16

# fewer standard cells than release 1.4's 43,924, with the 1,144 spare cells
# that the spare census counts apart
[[goal]]
figure = "placed_cells"
max = 45067

# the derivative's own faults, each caught by its bench
[[fault]]
patch = "tests/cases/lite_fault_full_late.patch"
build = "make lite-sources"
fails = "bench"

[[fault]]
patch = "tests/cases/lite_fault_voxel_stall.patch"
build = "make lite-sources"
fails = "bench"
