include = ["signoff/vta_ecc.limits.toml", "signoff/vta_ecc_design.toml"]
name = "vta-ecc"
design = "build/ecc/design.json"

# release 1.7 of vta-ecc: release 1.4.1's function with a single-error-correcting
# code on the key banks and the table's new hash and probes without a window,
# laid out as a new base in release 1.6's outline; make ecc-sources
# writes the patched copies and their design file, which names the 256x34 key
# banks. The design file here is signoff/vta_design.toml with the key banks'
# macro fakeram7_256x34 and the derivative's grade in each mode (make
# ecc-design-check holds it so). That grade lists the macro's typical view,
# and make ecc-synth writes it.
# clk_core at 800 MHz in func
[vars]
core_period = "1250"
layout = "build/ecc/flow"
grade = "build/ecc/grade/grade.tcl"

[files]
synth = "build/ecc/synth/vta.v"
def = "$layout/vta_final.def"
gds = "$layout/vta_final.gds"

# release 1.4's 110 ps margin for metal-only changes, which the layout keeps
# by closing at 1,140 ps
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.110

# release 1.6.1's power on the TT workload, the code's logic and the wider
# key banks included
[[goal]]
figure = "power_mw"
max = 45.50

# release 1.6.1's 46,000 standard cells, with release 1.4's 1,144 spare cells
# (88 groups of 13) that the spare census counts apart
[[goal]]
figure = "placed_cells"
max = 47144

# the derivative's own faults, each caught by the injection runs of its bench

[[fault]]
patch = "tests/cases/ecc_fault_decoder_column.patch"
build = "make ecc-sources"
fails = "bench"

[[fault]]
patch = "tests/cases/ecc_fault_raw_valid.patch"
build = "make ecc-sources"
fails = "bench"

[[fault]]
patch = "tests/cases/ecc_fault_no_write_back.patch"
build = "make ecc-sources"
fails = "bench"

[[fault]]
patch = "tests/cases/ecc_fault_failed_as_key.patch"
build = "make ecc-sources"
fails = "bench"

[[fault]]
patch = "tests/cases/ecc_fault_no_fixed_count.patch"
build = "make ecc-sources"
fails = "bench"
