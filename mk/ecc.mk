# Release 1.6, the key-protected derivative vta-ecc: release 1.4.1's function
# with a single-error-correcting code on the four key banks, which become the
# kit's fakeram7_256x34, laid out as a new 800 MHz base in its own outline.
# Release 1.6.1 lays it out again in the same footprint, with the drain's
# check stage held under the key block, and release 1.7 takes the table's
# new hash; ECC_RELEASE=1.6 or 1.6.1 rebuilds those releases.
ECC_RELEASE ?= 1.7
ECC_DIR := $(BUILD)/ecc
ECC_PERIOD_NS := 1.25
# the layout keeps release 1.4's 110 ps for later metal-only changes
ECC_LAYOUT_PERIOD_PS := 1140
ECC_KEY_MACRO := fakeram7_256x34
ECC_MACROS := $(ECC_KEY_MACRO) fakeram7_256x256
ECC_RTL_PATCHES := ecc/key_code_rtl.patch $(if $(filter 1.6,$(ECC_RELEASE)),,ecc/claim_check_rtl.patch)
ECC_TB_PATCHES := ecc/bench_tb.patch
ECC_TABLE_PATCHES = $(if $(filter 1.6 1.6.1,$(ECC_RELEASE)),,$(TABLE_ECC_RTL_PATCHES) $(TABLE_TB_PATCHES) $(TABLE_ECC_TB_PATCHES))
ECC_PATCHES = $(METAL_PATCHES) $(ECC_RTL_PATCHES) $(wildcard $(ECC_TB_PATCHES)) $(ECC_TABLE_PATCHES)
# the code's own files, which the RTL patch adds, stand before the key wrapper
ECC_NEW_RTL := rtl/vta_key_encode.sv rtl/vta_key_decode.sv rtl/vta_error_counter.sv
ECC_NEW_RTL_BEFORE := rtl/vta_sram_key.sv
ECC_RTL = $(strip $(foreach file,$(subst $(SPARE_DIR)/src/,$(ECC_DIR)/src/,$(SPARE_RTL)),\
  $(if $(filter %/$(ECC_NEW_RTL_BEFORE),$(file)),$(addprefix $(ECC_DIR)/src/,$(ECC_NEW_RTL))) $(file)))
# The bench patch's checks file reaches into the key banks' models, so only
# make ecc-bench builds it. The sign-off bench takes at most 12 runs, so it
# runs the injection cases as one run, ecc_field, in place of random's second
# seed, which make ecc-bench keeps.
ECC_BENCH_EXTRA := tb/vta_ecc_checks.sv
ECC_BENCH_SOURCES = $(addprefix $(ECC_DIR)/src/,$(BENCH_SOURCES) $(ECC_BENCH_EXTRA))
ECC_SIGNOFF_RUNS := test=ecc_field
ECC_SIGNOFF_LEFT_OUT := test=random,seed=2
ECC_FIELD_RUNS := test=ecc_inject test=ecc_inject_meet test=ecc_inject_reset test=ecc_ages test=ecc_meets
ECC_CHECKS_RUNS = test=ecc_workload test=ecc_probe test=ecc_uncorrectable test=ecc_drain test=ecc_saturate test=ecc_model_cases \
  $(if $(filter 1.6 1.6.1,$(ECC_RELEASE)),,test=ecc_map_rows)
ECC_BENCH_TB_MODELS = $(addprefix $(ECC_DIR)/src/,$(filter tb/%,$(BENCH_MODELS)))
ECC_BENCH_DIR := $(ECC_DIR)/bench
ECC_BENCH_MODELS = $(addprefix $(ECC_BENCH_DIR)/,$(addsuffix .v,$(ECC_MACROS))) $(ECC_BENCH_TB_MODELS)
ECC_FLOW_DIR := $(ECC_DIR)/flow
ECC_OWN_DIR := $(ECC_DIR)/own
# the grade names the 256x34 banks as macros with a typical view (mk/grade.mk)
ECC_GRADE_DIR := $(ECC_DIR)/grade

.PHONY: ecc-sources ecc-bench ecc-synth ecc-synth-units ecc-outline

# the copies, and a design file that lists the code's files and names the derivative's macros
ecc-sources:
	@for patch in $(ECC_PATCHES); do \
	  [ -f $$patch ] || { echo "ecc-sources: no $$patch (ECC_RTL_PATCHES names the code's RTL patch)"; exit 1; }; \
	done
	SOURCES_ADD="$(ECC_NEW_RTL)" SOURCES_ADD_BEFORE=$(ECC_NEW_RTL_BEFORE) SOURCES_MACROS="$(ECC_MACROS)" \
	  SOURCES_RUNS="$(if $(wildcard $(ECC_TB_PATCHES)),$(ECC_SIGNOFF_RUNS))" \
	  SOURCES_RUNS_LEFT_OUT="$(if $(wildcard $(ECC_TB_PATCHES)),$(ECC_SIGNOFF_LEFT_OUT))" \
	  scripts/eco_sources.sh $(ECC_DIR) $(ECC_PATCHES)
	python3 -c 'import json, sys; files = json.load(open(sys.argv[1]))["files"]; \
	  sys.exit(0 if files == sys.argv[2].split() else "ecc-sources: the design file lists other sources than ECC_RTL")' \
	  $(ECC_DIR)/design.json "$(ECC_RTL)"

# the testbench, with its unit checks, on the copies at 1.25 ns, with the
# kit's models of the derivative's macros
ECC_BENCH_RUNS = $(BENCH_RUNS) $(METAL_SATURATE_RUNS) $(ECC_SIGNOFF_RUNS) $(ECC_FIELD_RUNS) $(ECC_CHECKS_RUNS)
# Since release 1.7 a probe without a window reads no word, so an error in
# the empty slot that it claims is overwritten uncounted. Four runs whose
# checks count every error of a probed word fail on that, as
# signoff/pending lists (ecc_bench_error_counting).
ECC_BENCH_MISSES = $(if $(filter 1.6 1.6.1,$(ECC_RELEASE)),,test=ecc_workload test=ecc_probe test=ecc_uncorrectable \
  test=ecc_model_cases)
ecc-bench: ecc-sources
	$(MAKE) --no-print-directory bench-run BENCH_DIR=$(ECC_BENCH_DIR) BENCH_RTL="$(ECC_RTL)" \
	  BENCH_SOURCES="$(ECC_BENCH_SOURCES)" BENCH_RUNS="$(ECC_BENCH_RUNS)" BENCH_MODELS="$(ECC_BENCH_MODELS)" \
	  BENCH_PERIOD_NS=$(ECC_PERIOD_NS) BENCH_MISSES="$(ECC_BENCH_MISSES)"

# The outline of the derivative, sized from its own netlist by release 1.5's
# method (make ecc-outline): 7.5 n + 20 sites by an even n rows is exactly 3:2.
# The netlist of ecc/key_code_rtl.patch at commit 0371889 has 5,476.3 um2 of
# cells with scan flops and 12,672.2 um2 of macros, so n = 563.6: 564 rows by
# 4,250 sites, a core of 229.500 by 152.280 um at 51.9% and a die of 231.660 by
# 154.440 um (35,778 um2), inside the locked band of 35,400 to 36,300 um2.
ECC_CORE_ROWS := 564
ECC_CORE_SITES := 4250
ECC_PIN_TABLE := ecc/pins.txt
# release 1.4's spare plan: its 88 groups cover the 4,027 control registers
# (82 groups cover them on the first placement in this outline, 6 are spread)
ECC_SPARE_PLAN = $(SPARE_PLAN_FILE)
# the 800 MHz grade's 48,000 standard cells, and release 1.6.1's goal of
# 46,000, the spare cells counted apart
ECC_CELL_LIMIT := $(if $(filter 1.6,$(ECC_RELEASE)),48000,46000)
# setup repair after the tree changes only the cells of failing paths (the
# plan's sections on release 1.6 and 1.6.1, Layout settings), to keep the
# standard cells under the limit, and from release 1.8 setup repair on
# placement wires sizes first
ECC_REPAIR_SETTINGS = HOLD_REPAIR_ARGS="$(HOLD_REPAIR_ARGS) $(REPAIR_FAILING_ONLY_ARGS)" \
  $(if $(filter 1.6 1.6.1,$(ECC_RELEASE)),,PLACE_REPAIR_SIZING_FIRST=1)
# the drain's check stage registers in a region under the key block, and
# power recovery after the tree (the plan's section on release 1.6.1)
ECC_CHECK_STAGE = $(if $(filter 1.6,$(ECC_RELEASE)),,CHECK_STAGE_REGISTERS='u_drain.check_*' POWER_RECOVERY=100)
# the layout repeats exactly at a fixed thread count, and its standard cell
# count, 91 under the limit, was reached at four
ECC_FLOW_THREADS := 4
ECC_SETTINGS = KEY_MACRO=$(ECC_KEY_MACRO) GRADE_DIR=$(ECC_GRADE_DIR) $(ECC_REPAIR_SETTINGS) $(ECC_CHECK_STAGE) \
  FLOW_THREADS=$(ECC_FLOW_THREADS) \
  VTA_CORE_PERIOD=$(ECC_LAYOUT_PERIOD_PS) CHECK_CELL_LIMIT=$(ECC_CELL_LIMIT) CHECK_SPARE_PREFIX=spare_ \
  SCAN_SPARE_PREFIX=spare_ CORE_ROWS=$(ECC_CORE_ROWS) CORE_SITES=$(ECC_CORE_SITES) \
  $(if $(wildcard $(ECC_PIN_TABLE)),PIN_TABLE=$(abspath $(ECC_PIN_TABLE))) HOLD_ISOLATE_CELL=HB1xp67_ASAP7_75t_R \
  SPARE_PLAN=$(abspath $(ECC_SPARE_PLAN)) \
  SYNTH_DIR=$(ECC_DIR)/synth RTL_FILES="$(ECC_RTL)" FLOW_DIR=$(ECC_FLOW_DIR) FLOW_NETLIST=$(ECC_DIR)/synth/vta.v \
  EQ_DIR=$(ECC_DIR)/eq OWN_DIR=$(ECC_OWN_DIR) OWN_RTL="$(ECC_RTL)"
ECC_MAKE = $(MAKE) --no-print-directory $(ECC_SETTINGS)

# the grade and the netlist, each with the 256x34 banks
ecc-synth: ecc-sources
	$(ECC_MAKE) grade synth

# cells and area by unit, each unit synthesized apart
ecc-synth-units: ecc-sources
	$(ECC_MAKE) grade synth-units

# flow stages, reports and checks of the derivative's layout
ECC_FLOW_TARGETS = place picture place-report trace-start floorplan-check floorplan-check-test floorplan-region-test flow-checks-test equivalence \
  cts grt route eco final final-picture unit-picture output-stage cell-report worst-paths \
  scan-check scan-check-test clock-layers final-check final-check-test
.PHONY: $(addprefix ecc-,$(ECC_FLOW_TARGETS))

$(addprefix ecc-,$(ECC_FLOW_TARGETS)): ecc-%: ecc-synth
	$(ECC_MAKE) $*

# The outline from the netlist (the plan's section on release 1.5, Outline):
# the floorplan step's areas of cells, with every flop at its scan flop's
# area, and macros, at 52% give the core, and n is rounded up to an even row
# count. The step runs in a folder of its own, where any start is accepted.
ECC_OUTLINE_DIR := $(ECC_DIR)/outline
ECC_OUTLINE_RESULTS = $(ECC_OUTLINE_DIR)/results/asap7/vta/base
ecc-outline: ecc-synth
	$(ECC_MAKE) FLOW_DIR=$(ECC_OUTLINE_DIR) PIN_TABLE= $(ECC_OUTLINE_RESULTS)/1_2_yosys.v $(ECC_OUTLINE_RESULTS)/1_2_yosys.sdc
	rm -f $(ECC_OUTLINE_RESULTS)/1_synth.* $(ECC_OUTLINE_RESULTS)/2_*
	$(ECC_MAKE) FLOW_DIR=$(ECC_OUTLINE_DIR) PIN_TABLE= CORE_UTILIZATION_RANGE=100 \
	  FLOW_TARGET=$(abspath $(ECC_OUTLINE_RESULTS))/2_1_floorplan.odb flow-target > /dev/null
	python3 scripts/outline_rows.py $(ECC_OUTLINE_DIR)/logs/asap7/vta/base/2_1_floorplan.log \
	  signoff/vta_ecc.limits.toml $(ECC_CORE_ROWS) $(ECC_CORE_SITES)

# The derivative's pin table: the west and east pins as the flow spreads them
# on the shorter edges in a floorplan without a table, and the north pins in
# release 1.4's order, scaled to the new width (make ecc-pin-table writes
# ecc/pins.txt for the outline of ECC_CORE_ROWS and ECC_CORE_SITES).
ECC_PIN_DIR := $(ECC_DIR)/pins
ECC_PIN_RESULTS = $(ECC_PIN_DIR)/results/asap7/vta/base
# The flow is told that the netlist is old, and knows nothing of the outline,
# so the folder's stages are removed first, as the flow's placement rule does.
.PHONY: ecc-pin-table
ecc-pin-table: ecc-synth scripts/scaled_pin_table.py
	$(ECC_MAKE) FLOW_DIR=$(ECC_PIN_DIR) PIN_TABLE= $(ECC_PIN_RESULTS)/1_2_yosys.v $(ECC_PIN_RESULTS)/1_2_yosys.sdc
	rm -f $(ECC_PIN_RESULTS)/1_synth.* $(ECC_PIN_RESULTS)/2_* $(ECC_PIN_RESULTS)/3_*
	$(ECC_MAKE) FLOW_DIR=$(ECC_PIN_DIR) PIN_TABLE= FLOW_TARGET=$(abspath $(ECC_PIN_RESULTS))/3_2_place_iop.odb flow-target
	$(ECC_MAKE) FLOW_DIR=$(ECC_PIN_DIR) PIN_TABLE= FLOW_TARGET="run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl \
	  ODB_FILE=$(abspath $(ECC_PIN_RESULTS))/3_2_place_iop.odb DEF_FILE=$(abspath $(ECC_PIN_DIR))/pins.def" flow-target
	mkdir -p $(dir $(ECC_PIN_TABLE))
	python3 scripts/scaled_pin_table.py $(FAST_PIN_TABLE) $(ECC_PIN_DIR)/pins.def $(ECC_PIN_TABLE)

# four-state reset run of the copies, with the kit's models of the derivative's macros
.PHONY: ecc-reset-check
ecc-reset-check: ecc-sources
	$(MAKE) --no-print-directory reset-check BENCH_DIR=$(ECC_BENCH_DIR) BENCH_MODELS="$(ECC_BENCH_MODELS)" \
	  OWN_DIR=$(ECC_OWN_DIR) OWN_RTL="$(ECC_RTL)"

# spare census of the derivative's layout, and its fault case
ECC_PLACED_STAGE ?= final
ecc_census = SPARE_DEF=$(abspath $(ECC_FLOW_DIR)/vta_$(ECC_PLACED_STAGE).def) SPARE_PLAN=$(abspath $(ECC_SPARE_PLAN)) \
  SPARE_RECORD=$(abspath $(ECC_FLOW_DIR))/results/asap7/vta/base/spare_cells.txt KEY_MACRO=$(ECC_KEY_MACRO) $(2) \
  $(OWN_TOOL) scripts/spare_census.tcl > $(1) 2>&1
.PHONY: ecc-census ecc-census-test
ecc-census: ecc-synth
	$(ECC_MAKE) $(ECC_FLOW_DIR)/vta_$(ECC_PLACED_STAGE).def
	mkdir -p $(ECC_OWN_DIR)
	$(call ecc_census,$(ECC_OWN_DIR)/spare_census.log,); status=$$?; $(OWN_QUIET) $(ECC_OWN_DIR)/spare_census.log; exit $$status

ecc-census-test: ecc-synth
	$(ECC_MAKE) $(ECC_FLOW_DIR)/vta_$(ECC_PLACED_STAGE).def
	mkdir -p $(ECC_OWN_DIR)
	! $(call ecc_census,$(ECC_OWN_DIR)/spare_fault.log,SPARE_EDIT=$(CURDIR)/tests/cases/spare_fault.tcl)
	$(OWN_QUIET) $(ECC_OWN_DIR)/spare_fault.log
	$(call own_expect,tests/cases/spare_fault.expected,$(ECC_OWN_DIR)/spare_fault.log)
	@echo "ecc-census-test: every damage of the copy is caught"

# The sign-off design file is signoff/vta_design.toml with the key banks'
# macro named fakeram7_256x34 and the derivative's grade in every mode, and
# must differ from it nowhere else.
.PHONY: ecc-design-check
ecc-design-check: signoff/vta_ecc_design.toml signoff/vta_design.toml signoff/vta_ecc.toml
	sed -e 's/^name = "$(ECC_KEY_MACRO)"$$/name = "fakeram7_256x32"/' -e 's/, VTA_GRADE = "\$$grade" }$$/ }/' \
	  signoff/vta_ecc_design.toml | cmp -s - signoff/vta_design.toml \
	  || { echo "signoff/vta_ecc_design.toml differs from signoff/vta_design.toml beyond the key banks' macro and the grade"; exit 1; }
	grep -qx 'name = "$(ECC_KEY_MACRO)"' signoff/vta_ecc_design.toml
	[ "$$(grep -c '^vars = ' signoff/vta_ecc_design.toml)" = "$$(grep -c '^vars = .*, VTA_GRADE = "\$$grade" }$$' signoff/vta_ecc_design.toml)" ] \
	  || { echo "signoff/vta_ecc_design.toml: a mode without the derivative's grade"; exit 1; }
	grep -qx 'grade = "$(ECC_GRADE_DIR)/grade.tcl"' signoff/vta_ecc.toml \
	  || { echo "signoff/vta_ecc.toml: the grade is not $(ECC_GRADE_DIR)/grade.tcl"; exit 1; }

# the configuration names the derivative's grade, which lists the 256x34 banks
ECC_SIGNOFF = signoff run signoff/vta_ecc.toml -j $(OWN_THREADS)

# early sign-off run on the placed layout
.PHONY: ecc-early
ecc-early: ecc-place ecc-design-check
	$(ECC_SIGNOFF) --early $(ECC_FLOW_DIR)/vta_placed.def --out $(BUILD)/signoff/ecc_early \
	  > $(ECC_DIR)/early.log 2>&1; status=$$?; tail -n 20 $(ECC_DIR)/early.log; \
	  [ $$status -eq 0 ] && tail -n 1 $(ECC_DIR)/early.log | grep -Eq '^SIGNOFF (PASS|PARTIAL)'

# sign-off run of the derivative; passes only on SIGNOFF PASS
ECC_SIGNOFF_ARGS ?=
.PHONY: ecc-signoff-run ecc-own-checks ecc-signoff
ecc-signoff-run: ecc-design-check
	$(ECC_MAKE) grade
	mkdir -p $(ECC_OWN_DIR)
	$(ECC_SIGNOFF) $(ECC_SIGNOFF_ARGS) > $(ECC_OWN_DIR)/signoff.log 2>&1; \
	  status=$$?; grep -E '^([A-Z/]+  [a-z]|figures:)' $(ECC_OWN_DIR)/signoff.log; \
	  verdict=$$(grep '^SIGNOFF ' $(ECC_OWN_DIR)/signoff.log | tail -n 1); echo "$${verdict:-no verdict in $(ECC_OWN_DIR)/signoff.log}"; \
	  [ $$status -eq 0 ] && [[ "$$verdict" == "SIGNOFF PASS"* ]]

ECC_OWN_TARGETS = ecc-bench ecc-code-check ecc-fault-bench ecc-claim-proof ecc-claim-proof-test ecc-reset-check ecc-floorplan-check ecc-floorplan-region-test scan-check clock-layers \
  final-check ecc-census ecc-equivalence ecc-code-check-test scan-check-test clock-layers-test final-check-test \
  ecc-census-test
ecc-own-checks: ecc-synth
	MAKE="$(MAKE)" scripts/run_checks.sh $(ECC_OWN_DIR)/logs $(ECC_SETTINGS) $(ECC_OWN_TARGETS)

# the derivative signed off: its layout, its sign-off run, then the own checks
ecc-signoff: ecc-synth
	$(ECC_MAKE) final
	MAKE="$(MAKE)" scripts/run_checks.sh $(ECC_OWN_DIR)/logs $(ECC_SETTINGS) ecc-signoff-run $(ECC_OWN_TARGETS)

# release 1.6.1 hand-off from the derivative's layout and its sign-off run, with
# the spare cell table; its grade and grade script name the 256x34 banks. A
# run that is open only on pending rows (the power goal) may be handed off,
# as the best routed layout, with the README saying that it is not signed off.
ECC_HANDOFF_SIGNOFF ?= $(BUILD)/signoff/vta-ecc
ECC_HANDOFF = $(MAKE) --no-print-directory $(ECC_SETTINGS) VTA_CORE_PERIOD=1250 HANDOFF_DIR=$(ECC_DIR)/handoff \
  HANDOFF_LOGS=$(ECC_DIR)/handoff_logs HANDOFF_SIGNOFF=$(ECC_HANDOFF_SIGNOFF) HANDOFF_RELEASE=$(ECC_RELEASE) \
  HANDOFF_VERDICTS="PASS OPEN" \
  HANDOFF_SPARE_PLAN=$(abspath $(ECC_SPARE_PLAN))

.PHONY: ecc-handoff ecc-handoff-check ecc-handoff-check-test ecc-pin-order ecc-pin-order-test

ecc-handoff: ecc-synth
	$(ECC_HANDOFF) handoff

ecc-handoff-check: ecc-synth
	$(ECC_HANDOFF) handoff-check

ecc-handoff-check-test: ecc-synth
	$(ECC_HANDOFF) handoff-check-test

# The pin order on each edge of the derivative's abstract against release
# 1.4's, rebuilt by make spare-handoff; ECC_PIN_REFERENCE may name release
# 1.4's pin table instead, where that layout is not built.
ECC_PIN_REFERENCE ?= $(SPARE_DIR)/handoff/vta.lef
ecc-pin-order: ecc-handoff scripts/pin_order.py
	python3 scripts/pin_order.py $(ECC_DIR)/handoff/vta.lef $(ECC_PIN_REFERENCE)

# two north pins swapped in a copy of the abstract must fail
ecc-pin-order-test: ecc-handoff scripts/pin_order.py tests/cases/pin_order_fault.py
	python3 tests/cases/pin_order_fault.py $(ECC_DIR)/handoff/vta.lef $(ECC_DIR)/handoff_logs/pin_order_fault.lef
	! python3 scripts/pin_order.py $(ECC_DIR)/handoff_logs/pin_order_fault.lef $(ECC_PIN_REFERENCE) \
	  > $(ECC_DIR)/handoff_logs/pin_order_fault.log 2>&1
	cat $(ECC_DIR)/handoff_logs/pin_order_fault.log
	grep -q '^FAIL north: order differs' $(ECC_DIR)/handoff_logs/pin_order_fault.log
	@echo "ecc-pin-order-test: the swapped pins are caught"

# Release 1.6's layout rebuilt by its own settings in a folder of its own:
# the netlist against its hand-off manifest, the DEF and the GDS without its
# dates against ecc/release_1_6_layout.sha256. That file was written from the
# first rebuild by this target, whose netlist equals the manifest and whose DEF
# equals the release build's (69f8a2d4 in release 1.6's record); its GDS
# differs from the manifest's in its dates, so the GDS is held without them.
ECC_RELEASE_DIR := $(BUILD)/ecc16
ECC_RELEASE_MANIFEST := ecc/release_1_6_manifest.txt
ECC_RELEASE_LAYOUT := ecc/release_1_6_layout.sha256
ECC_RELEASE_FLOW = $(ECC_RELEASE_DIR)/flow
.PHONY: ecc-release-layout ecc-release-compare
ecc-release-layout:
	$(MAKE) --no-print-directory ecc-final ECC_RELEASE=1.6 ECC_DIR=$(ECC_RELEASE_DIR)

ecc-release-compare: ecc-release-layout scripts/release_start_check.py
	python3 scripts/release_start_check.py check $(ECC_RELEASE_MANIFEST) $(ECC_RELEASE_LAYOUT) \
	  $(ECC_RELEASE_FLOW)/vta_final.def $(ECC_RELEASE_FLOW)/vta_final.gds \
	  $(ECC_RELEASE_FLOW)/results/asap7/vta/base/6_final.v

# release 1.6.1's abstract is release 1.6's
.PHONY: ecc-lef-check
ecc-lef-check: ecc-handoff scripts/release_start_check.py
	python3 scripts/release_start_check.py view $(ECC_RELEASE_MANIFEST) vta.lef $(ECC_DIR)/handoff/vta.lef
