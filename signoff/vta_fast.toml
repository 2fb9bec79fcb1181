include = ["signoff/vta_fast.limits.toml", "signoff/vta_design.toml"]
name = "vta-fast"
design = "build/fast/design.json"

# release 1.7 of the 937.5 MHz grade: release 1.3's function (release 1.2's
# with the refusal window after a core reset) with the table's new hash and
# probes without a window, clk_core at 937.5 MHz in func; make fast-sources
# writes the patched copies and their design file
[vars]
core_period = "1066"
# the layout judged; -D layout=build/eco/flow times release 1.2's against the grade
layout = "build/fast/flow"

[files]
synth = "build/fast/synth/vta.v"
def = "$layout/vta_final.def"
gds = "$layout/vta_final.gds"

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

# the release 1.2 faults of the RTL patch, each caught by the grade's bench at its clock
[[fault]]
patch = "tests/cases/eco_fault_no_set.patch"
build = "make fast-sources"
fails = "bench"

[[fault]]
patch = "tests/cases/eco_fault_no_clear.patch"
build = "make fast-sources"
fails = "bench"

[[fault]]
patch = "tests/cases/eco_fault_wrong_precedence.patch"
build = "make fast-sources"
fails = "bench"

[[fault]]
patch = "tests/cases/eco_fault_no_core_reset.patch"
build = "make fast-sources"
fails = "bench"

# the grade's reset refuse window cut to one cycle, which the short core reset trial must catch at 1.066 ns
[[fault]]
patch = "tests/cases/fast_fault_short_refuse.patch"
build = "make fast-sources"
fails = "bench"
