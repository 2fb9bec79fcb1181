# Release 1.3, the 937.5 MHz grade of release 1.2 in its footprint. Its
# sources are release 1.2's patched copies, and the shared synthesis, flow,
# checks and hand-off run on them with the grade's period and build folder.
FAST_DIR := $(BUILD)/fast
FAST_PERIOD_PS := 1066
FAST_PERIOD_NS := 1.066
FAST_CLOCK_MHZ := 937.5
FAST_PATCHES = $(ECO_PATCHES) fast/expired_sweep_phase_tb.patch fast/reset_refuse_window_rtl.patch \
  $(TABLE_RTL_PATCHES) $(TABLE_DRAIN_RTL_PATCHES) $(TABLE_TB_PATCHES) $(TABLE_DRAIN_TB_PATCHES) fast/feature_gate_ready_rtl.patch
FAST_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' | \
  sed 's|[^ ]*|$(FAST_DIR)/src/&|g')
FAST_BENCH_SOURCES = $(addprefix $(FAST_DIR)/src/,$(BENCH_SOURCES))
FAST_BENCH_MODELS = $(addprefix $(FAST_DIR)/src/,$(filter tb/%,$(BENCH_MODELS))) \
  $(FAST_DIR)/bench/fakeram7_256x32.v $(FAST_DIR)/bench/fakeram7_256x256.v
FAST_FLOW_DIR := $(FAST_DIR)/flow
FAST_OWN_DIR := $(FAST_DIR)/own

# the shared targets run for the grade with these settings; the pins are
# release 1.2's, the decap cells follow the grade's clock, and the cell count
# has its own limit
FAST_PIN_TABLE := fast/release_1_2_pins.txt
FAST_SETTINGS = VTA_CORE_PERIOD=$(FAST_PERIOD_PS) CHECK_CELL_LIMIT=52000 $(TABLE_REPAIR_SETTINGS) \
  PIN_TABLE=$(abspath $(FAST_PIN_TABLE)) HOLD_ISOLATE_CELL=HB1xp67_ASAP7_75t_R \
  SYNTH_DIR=$(FAST_DIR)/synth RTL_FILES="$(FAST_RTL)" FLOW_DIR=$(FAST_FLOW_DIR) FLOW_NETLIST=$(FAST_DIR)/synth/vta.v \
  EQ_DIR=$(FAST_DIR)/eq OWN_DIR=$(FAST_OWN_DIR) OWN_RTL="$(FAST_RTL)"
FAST_MAKE = $(MAKE) --no-print-directory $(FAST_SETTINGS)

.PHONY: fast-sources fast-bench fast-synth

# release 1.2's patched copies, with the grade's period in the design file and bench runs
fast-sources:
	SOURCES_CORE_PERIOD_NS=$(FAST_PERIOD_NS) scripts/eco_sources.sh $(FAST_DIR) $(FAST_PATCHES)

# the testbench, with its unit checks, on the copies at the grade's clock
fast-bench: fast-sources
	$(MAKE) --no-print-directory bench-run BENCH_DIR=$(FAST_DIR)/bench BENCH_RTL="$(FAST_RTL)" \
	  BENCH_SOURCES="$(FAST_BENCH_SOURCES)" BENCH_MODELS="$(FAST_BENCH_MODELS)" BENCH_PERIOD_NS=$(FAST_PERIOD_NS)

# the copies change only with their content, so a second make sees their dates
fast-synth: fast-sources
	$(FAST_MAKE) synth

# flow stages, reports and checks of the grade's layout
FAST_FLOW_TARGETS = place picture place-report floorplan-check floorplan-check-test flow-checks-test equivalence \
  cts grt route eco final final-picture unit-picture output-stage cell-report worst-paths \
  scan-check scan-check-test clock-layers final-check final-check-test
.PHONY: $(addprefix fast-,$(FAST_FLOW_TARGETS))

$(addprefix fast-,$(FAST_FLOW_TARGETS)): fast-%: fast-synth
	$(FAST_MAKE) $*

# four-state reset run of the copies
.PHONY: fast-reset-check
fast-reset-check: fast-sources
	$(MAKE) --no-print-directory reset-check OWN_DIR=$(FAST_OWN_DIR) OWN_RTL="$(FAST_RTL)"

# sign-off run of the grade; passes only on SIGNOFF PASS
FAST_SIGNOFF_ARGS ?=
.PHONY: fast-signoff-run fast-own-checks fast-signoff
fast-signoff-run:
	mkdir -p $(FAST_OWN_DIR)
	signoff run signoff/vta_fast.toml -j $(OWN_THREADS) $(FAST_SIGNOFF_ARGS) > $(FAST_OWN_DIR)/signoff.log 2>&1; \
	  status=$$?; grep -E '^([A-Z/]+  [a-z]|figures:)' $(FAST_OWN_DIR)/signoff.log; \
	  verdict=$$(grep '^SIGNOFF ' $(FAST_OWN_DIR)/signoff.log | tail -n 1); echo "$${verdict:-no verdict in $(FAST_OWN_DIR)/signoff.log}"; \
	  [ $$status -eq 0 ] && [[ "$$verdict" == "SIGNOFF PASS"* ]]

FAST_OWN_TARGETS = fast-bench fast-reset-check scan-check clock-layers final-check scan-check-test clock-layers-test \
  final-check-test
fast-own-checks: fast-synth
	MAKE="$(MAKE)" scripts/run_checks.sh $(FAST_OWN_DIR)/logs $(FAST_SETTINGS) $(FAST_OWN_TARGETS)

# the grade signed off: its layout, its sign-off run, then the own checks; the
# release 1.2 layout is its frozen footprint
fast-signoff: fast-synth eco-layout
	$(FAST_MAKE) final
	MAKE="$(MAKE)" scripts/run_checks.sh $(FAST_OWN_DIR)/logs $(FAST_SETTINGS) fast-signoff-run $(FAST_OWN_TARGETS)

# release 1.3 hand-off from the grade's layout and its sign-off run
FAST_HANDOFF_SIGNOFF ?= $(BUILD)/signoff/vta-fast
FAST_HANDOFF = $(FAST_MAKE) HANDOFF_DIR=$(FAST_DIR)/handoff HANDOFF_LOGS=$(FAST_DIR)/handoff_logs \
  HANDOFF_SIGNOFF=$(FAST_HANDOFF_SIGNOFF) HANDOFF_RELEASE=1.3

.PHONY: fast-handoff fast-handoff-check fast-handoff-check-test fast-lef-check

fast-handoff: fast-synth
	$(FAST_HANDOFF) handoff

fast-handoff-check: fast-synth
	$(FAST_HANDOFF) handoff-check

fast-handoff-check-test: fast-synth
	$(FAST_HANDOFF) handoff-check-test

# the abstract must equal release 1.2's, which equals release 1.1's
fast-lef-check: fast-handoff
	python3 scripts/release_start_check.py view $(ECO_RELEASE_MANIFEST) vta.lef $(FAST_DIR)/handoff/vta.lef

# release 1.2's layout timed against the grade's constraints by sign-off
# alone; the slack check is expected to fail, and only a run that did not
# reach its timing report fails here
FAST_START_SIGNOFF := $(BUILD)/signoff/fast_start
.PHONY: fast-start-timing fast-start-classes fast-classes
fast-start-timing: eco-layout fast-sources
	signoff run signoff/vta_fast.toml -D layout=$(ECO_FLOW_DIR) --only timing --out $(FAST_START_SIGNOFF) \
	  -j $(OWN_THREADS) > $(FAST_DIR)/start_timing.log 2>&1; \
	  grep -E '^([A-Z]+  [a-z]|SIGNOFF)|fail ' $(FAST_DIR)/start_timing.log
	test -s $(FAST_START_SIGNOFF)/report.json && test -s $(FAST_START_SIGNOFF)/parasitics/SS.spef

# setup endpoints of func at the slow corner, grouped by the units at their
# ends, on sign-off's parasitics: those failing on release 1.2's layout, and
# those within CLASS_SLACK_PS on the grade's
CLASS_SLACK_PS ?= 100
path_classes = mkdir -p $(1) && CLASS_DEF=$(abspath $(2)) CLASS_SPEF=$(abspath $(3))/parasitics/SS.spef \
  CLASS_SDC=$(CURDIR)/constraints/vta.sdc CLASS_TABLE=$(abspath $(1))/classes.txt CLASS_PATHS=$(abspath $(1))/worst.rpt \
  CLASS_SLACK_PS=$(4) VTA_CORE_PERIOD=$(FAST_PERIOD_PS) openroad -no_splash -exit scripts/path_classes.tcl \
  > $(1)/classes.log 2>&1 || { tail -n 20 $(1)/classes.log; exit 1; }; \
  grep '^path classes: ' $(1)/classes.log && cat $(1)/classes.txt

fast-start-classes: $(FAST_START_SIGNOFF)/report.json scripts/path_classes.tcl $(BUILD)/grade/grade.tcl
	$(call path_classes,$(FAST_DIR)/classes/start,$(ECO_FLOW_DIR)/vta_final.def,$(FAST_START_SIGNOFF),0)

fast-classes: $(FAST_HANDOFF_SIGNOFF)/report.json scripts/path_classes.tcl $(BUILD)/grade/grade.tcl
	$(call path_classes,$(FAST_DIR)/classes/final,$(FAST_FLOW_DIR)/vta_final.def,$(FAST_HANDOFF_SIGNOFF),$(CLASS_SLACK_PS))

# release 1.2's signal pins, from its rebuilt layout, for the grade's pin placement
.PHONY: fast-pin-table
fast-pin-table: eco-layout scripts/pin_table.py
	python3 scripts/pin_table.py $(ECO_FLOW_DIR)/vta_final.def $(FAST_PIN_TABLE)

# the rebuilt release 1.3 views against the release's manifest
# (fast/release_1_3_manifest.txt, written by make fast-handoff at commit
# 63a7dbc); the GDS and the SPEF carry the date of their writing and are left out
FAST_HANDOFF_MANIFEST := fast/release_1_3_manifest.txt
FAST_COMPARED_VIEWS = vta.lef vta_slow.lib vta_fast.lib vta.v grade.tcl write_grade.tcl vta_clock_layers.rpt \
  vta_scan_chains.txt vta_func.sdc vta_shift.sdc vta_capture.sdc
.PHONY: fast-handoff-compare
fast-handoff-compare: fast-handoff scripts/release_start_check.py
	status=0; for view in $(FAST_COMPARED_VIEWS); do \
	  python3 scripts/release_start_check.py view $(FAST_HANDOFF_MANIFEST) $$view $(FAST_DIR)/handoff/$$view || status=1; \
	done; exit $$status
