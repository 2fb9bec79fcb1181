# Release 1.5, the four-entry derivative vta-lite: release 1.4.1's function
# with IFB_DEPTH = 4, laid out as a new 800 MHz base in its own outline.
LITE_DIR := $(BUILD)/lite
LITE_PERIOD_NS := 1.25
# the layout keeps release 1.4's 110 ps for later metal-only changes
LITE_LAYOUT_PERIOD_PS := 1140
LITE_RTL_PATCHES := lite/ifb_depth_rtl.patch
LITE_TB_PATCHES := lite/bench_tb.patch
LITE_PATCHES = $(METAL_PATCHES) $(LITE_RTL_PATCHES) $(wildcard $(LITE_TB_PATCHES)) $(TABLE_RTL_PATCHES) $(TABLE_TB_PATCHES)
LITE_RTL = $(subst $(SPARE_DIR)/src/,$(LITE_DIR)/src/,$(SPARE_RTL))
LITE_BENCH_SOURCES = $(addprefix $(LITE_DIR)/src/,$(BENCH_SOURCES))
LITE_BENCH_TB_MODELS = $(addprefix $(LITE_DIR)/src/,$(filter tb/%,$(BENCH_MODELS)))
LITE_FLOW_DIR := $(LITE_DIR)/flow
LITE_OWN_DIR := $(LITE_DIR)/own

.PHONY: lite-sources lite-bench lite-synth lite-synth-units

lite-sources:
	scripts/eco_sources.sh $(LITE_DIR) $(LITE_PATCHES)

# the testbench, with its unit checks, on the copies at 1.25 ns
LITE_BENCH_RUNS = $(BENCH_RUNS) $(METAL_SATURATE_RUNS)
lite-bench: lite-sources
	$(MAKE) --no-print-directory bench-run BENCH_DIR=$(LITE_DIR)/bench BENCH_RTL="$(LITE_RTL)" \
	  BENCH_SOURCES="$(LITE_BENCH_SOURCES)" BENCH_RUNS="$(LITE_BENCH_RUNS)" \
	  BENCH_MODELS="$(LITE_DIR)/bench/fakeram7_256x32.v $(LITE_DIR)/bench/fakeram7_256x256.v $(LITE_BENCH_TB_MODELS)"

# the outline of the derivative, sized from its own netlist (the plan's
# section on release 1.5): 7.5 n + 20 sites by an even n rows is exactly 3:2
LITE_CORE_ROWS := 552
LITE_CORE_SITES := 4160
LITE_PIN_TABLE := lite/pins.txt
# release 1.4's spare plan: the same 88 groups cover the control registers
LITE_SPARE_PLAN = $(SPARE_PLAN_FILE)
LITE_SETTINGS = VTA_CORE_PERIOD=$(LITE_LAYOUT_PERIOD_PS) CHECK_CELL_LIMIT=56000 CHECK_SPARE_PREFIX=spare_ $(TABLE_REPAIR_SETTINGS) $(TABLE_SIZING_FIRST) \
  SCAN_SPARE_PREFIX=spare_ CORE_ROWS=$(LITE_CORE_ROWS) CORE_SITES=$(LITE_CORE_SITES) \
  $(if $(wildcard $(LITE_PIN_TABLE)),PIN_TABLE=$(abspath $(LITE_PIN_TABLE))) HOLD_ISOLATE_CELL=HB1xp67_ASAP7_75t_R \
  SPARE_PLAN=$(abspath $(LITE_SPARE_PLAN)) \
  SYNTH_DIR=$(LITE_DIR)/synth RTL_FILES="$(LITE_RTL)" FLOW_DIR=$(LITE_FLOW_DIR) FLOW_NETLIST=$(LITE_DIR)/synth/vta.v \
  EQ_DIR=$(LITE_DIR)/eq OWN_DIR=$(LITE_OWN_DIR) OWN_RTL="$(LITE_RTL)"
LITE_MAKE = $(MAKE) --no-print-directory $(LITE_SETTINGS)

lite-synth: lite-sources
	$(LITE_MAKE) synth

# cells and area by unit, each unit synthesized apart
lite-synth-units: lite-sources
	$(LITE_MAKE) synth-units

# flow stages, reports and checks of the derivative's layout
LITE_FLOW_TARGETS = place picture place-report floorplan-check floorplan-check-test flow-checks-test equivalence \
  cts grt route eco final final-picture unit-picture output-stage cell-report worst-paths \
  scan-check scan-check-test clock-layers final-check final-check-test
.PHONY: $(addprefix lite-,$(LITE_FLOW_TARGETS))

$(addprefix lite-,$(LITE_FLOW_TARGETS)): lite-%: lite-synth
	$(LITE_MAKE) $*

# The derivative's pin table: the west and east pins as the flow spreads them
# on the shorter edges in a floorplan without a table, and the north pins in
# release 1.4's order, scaled to the new width (make lite-pin-table writes
# lite/pins.txt, which is committed).
LITE_PIN_DIR := $(LITE_DIR)/pins
LITE_PIN_RESULTS = $(LITE_PIN_DIR)/results/asap7/vta/base
.PHONY: lite-pin-table
lite-pin-table: lite-synth scripts/scaled_pin_table.py
	$(LITE_MAKE) FLOW_DIR=$(LITE_PIN_DIR) PIN_TABLE= $(LITE_PIN_RESULTS)/1_2_yosys.v $(LITE_PIN_RESULTS)/1_2_yosys.sdc
	$(LITE_MAKE) FLOW_DIR=$(LITE_PIN_DIR) PIN_TABLE= FLOW_TARGET=$(abspath $(LITE_PIN_RESULTS))/3_2_place_iop.odb flow-target
	$(LITE_MAKE) FLOW_DIR=$(LITE_PIN_DIR) PIN_TABLE= FLOW_TARGET="run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl \
	  ODB_FILE=$(abspath $(LITE_PIN_RESULTS))/3_2_place_iop.odb DEF_FILE=$(abspath $(LITE_PIN_DIR))/pins.def" flow-target
	python3 scripts/scaled_pin_table.py $(FAST_PIN_TABLE) $(LITE_PIN_DIR)/pins.def $(LITE_PIN_TABLE)

# four-state reset run of the copies
.PHONY: lite-reset-check
lite-reset-check: lite-sources
	$(MAKE) --no-print-directory reset-check OWN_DIR=$(LITE_OWN_DIR) OWN_RTL="$(LITE_RTL)"

# spare census of the derivative's layout, and its fault case
LITE_PLACED_STAGE ?= final
lite_census = SPARE_DEF=$(abspath $(LITE_FLOW_DIR)/vta_$(LITE_PLACED_STAGE).def) SPARE_PLAN=$(abspath $(LITE_SPARE_PLAN)) \
  SPARE_RECORD=$(abspath $(LITE_FLOW_DIR))/results/asap7/vta/base/spare_cells.txt $(2) $(OWN_TOOL) scripts/spare_census.tcl > $(1) 2>&1
.PHONY: lite-census lite-census-test
lite-census: lite-synth
	$(LITE_MAKE) $(LITE_FLOW_DIR)/vta_$(LITE_PLACED_STAGE).def
	mkdir -p $(LITE_OWN_DIR)
	$(call lite_census,$(LITE_OWN_DIR)/spare_census.log,); status=$$?; $(OWN_QUIET) $(LITE_OWN_DIR)/spare_census.log; exit $$status

lite-census-test: lite-synth
	$(LITE_MAKE) $(LITE_FLOW_DIR)/vta_$(LITE_PLACED_STAGE).def
	mkdir -p $(LITE_OWN_DIR)
	! $(call lite_census,$(LITE_OWN_DIR)/spare_fault.log,SPARE_EDIT=$(CURDIR)/tests/cases/spare_fault.tcl)
	$(OWN_QUIET) $(LITE_OWN_DIR)/spare_fault.log
	$(call own_expect,tests/cases/spare_fault.expected,$(LITE_OWN_DIR)/spare_fault.log)
	@echo "lite-census-test: every damage of the copy is caught"

# early sign-off run on the placed layout
.PHONY: lite-early
lite-early: lite-place
	signoff run signoff/vta_lite.toml -j $(OWN_THREADS) --early $(LITE_FLOW_DIR)/vta_placed.def --out $(BUILD)/signoff/lite_early \
	  > $(LITE_DIR)/early.log 2>&1; status=$$?; tail -n 20 $(LITE_DIR)/early.log; \
	  [ $$status -eq 0 ] && tail -n 1 $(LITE_DIR)/early.log | grep -Eq '^SIGNOFF (PASS|PARTIAL)'

# sign-off run of the derivative; passes only on SIGNOFF PASS
LITE_SIGNOFF_ARGS ?=
.PHONY: lite-signoff-run lite-own-checks lite-signoff
lite-signoff-run:
	mkdir -p $(LITE_OWN_DIR)
	signoff run signoff/vta_lite.toml -j $(OWN_THREADS) $(LITE_SIGNOFF_ARGS) > $(LITE_OWN_DIR)/signoff.log 2>&1; \
	  status=$$?; grep -E '^([A-Z/]+  [a-z]|figures:)' $(LITE_OWN_DIR)/signoff.log; \
	  verdict=$$(grep '^SIGNOFF ' $(LITE_OWN_DIR)/signoff.log | tail -n 1); echo "$${verdict:-no verdict in $(LITE_OWN_DIR)/signoff.log}"; \
	  [ $$status -eq 0 ] && [[ "$$verdict" == "SIGNOFF PASS"* ]]

LITE_OWN_TARGETS = lite-bench lite-fault-bench lite-fop-check-test lite-reset-check lite-floorplan-check scan-check \
  clock-layers final-check lite-census lite-equivalence scan-check-test clock-layers-test final-check-test lite-census-test
lite-own-checks: lite-synth
	MAKE="$(MAKE)" scripts/run_checks.sh $(LITE_OWN_DIR)/logs $(LITE_SETTINGS) $(LITE_OWN_TARGETS)

# the derivative signed off: its layout, its sign-off run, then the own checks
lite-signoff: lite-synth
	$(LITE_MAKE) final
	MAKE="$(MAKE)" scripts/run_checks.sh $(LITE_OWN_DIR)/logs $(LITE_SETTINGS) lite-signoff-run $(LITE_OWN_TARGETS)

# release 1.5 hand-off from the derivative's layout and its sign-off run, with
# the spare cell table
LITE_HANDOFF_SIGNOFF ?= $(BUILD)/signoff/vta-lite
LITE_HANDOFF = $(MAKE) --no-print-directory $(LITE_SETTINGS) VTA_CORE_PERIOD=1250 HANDOFF_DIR=$(LITE_DIR)/handoff \
  HANDOFF_LOGS=$(LITE_DIR)/handoff_logs HANDOFF_SIGNOFF=$(LITE_HANDOFF_SIGNOFF) HANDOFF_RELEASE=1.5 \
  HANDOFF_SPARE_PLAN=$(abspath $(LITE_SPARE_PLAN))

.PHONY: lite-handoff lite-handoff-check lite-handoff-check-test lite-pin-order lite-pin-order-test

lite-handoff: lite-synth
	$(LITE_HANDOFF) handoff

lite-handoff-check: lite-synth
	$(LITE_HANDOFF) handoff-check

lite-handoff-check-test: lite-synth
	$(LITE_HANDOFF) handoff-check-test

# the rebuilt release 1.5 views against the release's manifest; the GDS and
# the SPEF carry the date of their writing and are left out
LITE_RELEASE_MANIFEST := lite/release_1_5_manifest.txt
.PHONY: lite-handoff-compare
lite-handoff-compare: lite-handoff scripts/release_start_check.py
	status=0; for view in $(SPARE_COMPARED_VIEWS); do \
	  python3 scripts/release_start_check.py view $(LITE_RELEASE_MANIFEST) $$view $(LITE_DIR)/handoff/$$view || status=1; \
	done; exit $$status

# the abstract must equal release 1.5's, whose outline and pins it keeps
.PHONY: lite-lef-check
lite-lef-check: lite-handoff scripts/release_start_check.py
	python3 scripts/release_start_check.py view $(LITE_RELEASE_MANIFEST) vta.lef $(LITE_DIR)/handoff/vta.lef

# The pin order on each edge of the derivative's abstract against release
# 1.4's, rebuilt by make spare-handoff; LITE_PIN_REFERENCE may name release
# 1.4's pin table instead, where that layout is not built.
LITE_PIN_REFERENCE ?= $(SPARE_DIR)/handoff/vta.lef
lite-pin-order: lite-handoff scripts/pin_order.py
	python3 scripts/pin_order.py $(LITE_DIR)/handoff/vta.lef $(LITE_PIN_REFERENCE)

# two north pins swapped in a copy of the abstract must fail
lite-pin-order-test: lite-handoff scripts/pin_order.py tests/cases/pin_order_fault.py
	python3 tests/cases/pin_order_fault.py $(LITE_DIR)/handoff/vta.lef $(LITE_DIR)/handoff_logs/pin_order_fault.lef
	! python3 scripts/pin_order.py $(LITE_DIR)/handoff_logs/pin_order_fault.lef $(LITE_PIN_REFERENCE) \
	  > $(LITE_DIR)/handoff_logs/pin_order_fault.log 2>&1
	cat $(LITE_DIR)/handoff_logs/pin_order_fault.log
	grep -q '^FAIL north: order differs' $(LITE_DIR)/handoff_logs/pin_order_fault.log
	@echo "lite-pin-order-test: the swapped pins are caught"

# the final layout with the spare cells in red and the control registers in blue
.PHONY: lite-spare-picture
lite-spare-picture: $(LITE_DIR)/spare_cells.png

$(LITE_DIR)/spare_cells.png: $(LITE_FLOW_DIR)/vta_final.def spare/picture.py $(LITE_SPARE_PLAN)
	$(PICTURE_PYTHON) spare/picture.py $< $@ \
	  $$(awk '$$1 == "groups" { groups = $$2 } $$1 == "cell" { cells += $$3 } END { print groups * (cells + 1) }' $(LITE_SPARE_PLAN)) \
	  $(PICTURE_LEFS)
