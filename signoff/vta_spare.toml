include = ["signoff/vta.limits.toml", "signoff/vta_design.toml"]
name = "vta-spare"
design = "build/spare/design.json"

# release 1.7 of the 800 MHz grade: release 1.4.1's function (release 1.2's
# with release 1.3's refusal window after a core reset and saturating error
# counters) with the table's new hash and probes without a window, laid out as
# a new base with spare cells; make spare-sources writes the patched copies
# and their design file
# clk_core at 800 MHz in func
[vars]
core_period = "1250"
layout = "build/spare/flow"

[files]
synth = "build/spare/synth/vta.v"
def = "$layout/vta_final.def"
gds = "$layout/vta_final.gds"

# the footprint of release 1.2, whose layout make rebuilds beside the base's
[frozen]
start = "build/eco/flow/vta_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the new base drops into release 1.2's place in the SoC, so its ports, pins and outline stay as they are"

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0247

[[goal]]
figure = "power_mw"
max = 52.0

# standard cells with the 1,144 spare cells, which the spare census counts apart
[[goal]]
figure = "placed_cells"
max = 49144

# release 1.2's faults of its RTL patch, each caught by the base's bench
[[fault]]
patch = "tests/cases/eco_fault_no_set.patch"
build = "make spare-sources"
fails = "bench"

[[fault]]
patch = "tests/cases/eco_fault_no_clear.patch"
build = "make spare-sources"
fails = "bench"

[[fault]]
patch = "tests/cases/eco_fault_wrong_precedence.patch"
build = "make spare-sources"
fails = "bench"

[[fault]]
patch = "tests/cases/eco_fault_no_core_reset.patch"
build = "make spare-sources"
fails = "bench"

# the refusal window cut to one cycle, which the short reset trials must catch at 1.25 ns
[[fault]]
patch = "tests/cases/fast_fault_short_refuse.patch"
build = "make spare-sources"
fails = "bench"

# release 1.4.1's faults of the saturating counters, each caught by the
# saturation trials of the own bench, which alone can preload a counter
[[fault]]
patch = "tests/cases/metal_fault_still_wraps.patch"
build = "make spare-sources"
command = "make spare-bench-saturate"
says = "0 passed, 1 failed"

[[fault]]
patch = "tests/cases/metal_fault_tiles_saturate.patch"
build = "make spare-sources"
command = "make spare-bench-saturate"
says = "0 passed, 1 failed"

[[fault]]
patch = "tests/cases/metal_fault_one_short.patch"
build = "make spare-sources"
command = "make spare-bench-saturate"
says = "0 passed, 1 failed"

[[fault]]
patch = "tests/cases/metal_fault_no_clear.patch"
build = "make spare-sources"
command = "make spare-bench-saturate"
says = "0 passed, 1 failed"
