# Release 1.4, a new base of the 800 MHz grade in release 1.2's footprint:
# release 1.2's function with release 1.3's refusal window after a core
# reset, laid out with spare cells for metal-only changes.
SPARE_DIR := $(BUILD)/spare
SPARE_PERIOD_NS := 1.25
# synthesis and layout close 110 ps inside the period, which the spare plan
# keeps for the gate and wire that a later metal-only change adds
SPARE_LAYOUT_PERIOD_PS := 1140
# The repair on global routes keeps 30% of the transition limit in hand. With
# the stock margin the routes of three nets from the in-flight entries to the
# feature bus select wound through crowded rows of the north strip and
# reached 80 to 99 ps against 75 ps.
SPARE_GRT_SLEW_MARGIN := 30
SPARE_1_4_PATCHES = $(ECO_PATCHES) fast/expired_sweep_phase_tb.patch fast/reset_refuse_window_rtl.patch \
  spare/reset_trials_tb.patch
# release 1.7 of the grade: release 1.4.1's function with the table's changes
SPARE_PATCHES = $(METAL_PATCHES) $(TABLE_RTL_PATCHES) $(TABLE_DRAIN_RTL_PATCHES) $(TABLE_TB_PATCHES) $(TABLE_DRAIN_TB_PATCHES)
SPARE_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' | \
  sed 's|[^ ]*|$(SPARE_DIR)/src/&|g')
SPARE_BENCH_SOURCES = $(addprefix $(SPARE_DIR)/src/,$(BENCH_SOURCES))
SPARE_BENCH_MODELS = $(addprefix $(SPARE_DIR)/src/,$(filter tb/%,$(BENCH_MODELS))) \
  $(SPARE_DIR)/bench/fakeram7_256x32.v $(SPARE_DIR)/bench/fakeram7_256x256.v
SPARE_FLOW_DIR := $(SPARE_DIR)/flow
SPARE_OWN_DIR := $(SPARE_DIR)/own
SPARE_PLAN_FILE := spare/plan.txt

# the shared targets run for the base with these settings; the pins are
# release 1.2's, and the spare cells are left out of the cell count
SPARE_SETTINGS = VTA_CORE_PERIOD=$(SPARE_LAYOUT_PERIOD_PS) CHECK_CELL_LIMIT=48000 CHECK_SPARE_PREFIX=spare_ $(TABLE_REPAIR_SETTINGS) $(TABLE_SIZING_FIRST) GRT_SLEW_MARGIN=$(SPARE_GRT_SLEW_MARGIN) \
  SCAN_SPARE_PREFIX=spare_ PIN_TABLE=$(abspath $(FAST_PIN_TABLE)) HOLD_ISOLATE_CELL=HB1xp67_ASAP7_75t_R \
  SPARE_PLAN=$(if $(filter none,$(SPARE_PLAN_FILE)),none,$(abspath $(SPARE_PLAN_FILE))) \
  SYNTH_DIR=$(SPARE_DIR)/synth RTL_FILES="$(SPARE_RTL)" FLOW_DIR=$(SPARE_FLOW_DIR) FLOW_NETLIST=$(SPARE_DIR)/synth/vta.v \
  EQ_DIR=$(SPARE_DIR)/eq OWN_DIR=$(SPARE_OWN_DIR) OWN_RTL="$(SPARE_RTL)"
SPARE_MAKE = $(MAKE) --no-print-directory $(SPARE_SETTINGS)

.PHONY: spare-sources spare-bench spare-bench-fast spare-synth

spare-sources:
	scripts/eco_sources.sh $(SPARE_DIR) $(SPARE_PATCHES)

# the testbench, with its unit checks, the saturation trials and the
# regression's seeds, on the copies at 1.25 ns
spare-bench: spare-sources
	$(MAKE) --no-print-directory bench-run BENCH_DIR=$(SPARE_DIR)/bench BENCH_RTL="$(SPARE_RTL)" \
	  BENCH_SOURCES="$(SPARE_BENCH_SOURCES)" BENCH_MODELS="$(SPARE_BENCH_MODELS)" BENCH_RUNS="$(METAL_BENCH_RUNS)"

# the same copies at the 937.5 MHz grade's 1.066 ns, since both grades run this RTL
spare-bench-fast: spare-sources
	$(MAKE) --no-print-directory bench-run BENCH_DIR=$(SPARE_DIR)/bench_fast BENCH_RTL="$(SPARE_RTL)" \
	  BENCH_SOURCES="$(SPARE_BENCH_SOURCES)" BENCH_MODELS="$(SPARE_DIR)/bench_fast/fakeram7_256x32.v \
	  $(SPARE_DIR)/bench_fast/fakeram7_256x256.v $(addprefix $(SPARE_DIR)/src/,$(filter tb/%,$(BENCH_MODELS)))" \
	  BENCH_RUNS="$(METAL_BENCH_RUNS_FAST)" BENCH_PERIOD_NS=$(FAST_PERIOD_NS)

# the saturation trials alone, which the faults of the saturating counters fail
.PHONY: spare-bench-saturate
spare-bench-saturate: spare-sources
	$(MAKE) --no-print-directory bench-run BENCH_DIR=$(SPARE_DIR)/bench BENCH_RTL="$(SPARE_RTL)" \
	  BENCH_SOURCES="$(SPARE_BENCH_SOURCES)" BENCH_MODELS="$(SPARE_BENCH_MODELS)" BENCH_RUNS="$(METAL_SATURATE_RUNS)"

# the refusal window cut to one cycle must fail the bench at both periods
SPARE_WINDOW_FAULT := tests/cases/fast_fault_short_refuse.patch
.PHONY: spare-window-fault
spare-window-fault:
	rm -rf $(SPARE_DIR)/window_fault
	mkdir -p $(SPARE_DIR)/window_fault/patches/fast
	cp fast/reset_refuse_window_rtl.patch $(SPARE_DIR)/window_fault/patches/fast/
	patch --quiet -p1 -d $(SPARE_DIR)/window_fault/patches < $(SPARE_WINDOW_FAULT)
	grep -q 'REFUSE_CYCLES = 1;' $(SPARE_DIR)/window_fault/patches/fast/reset_refuse_window_rtl.patch
	scripts/eco_sources.sh $(SPARE_DIR)/window_fault $(ECO_PATCHES) fast/expired_sweep_phase_tb.patch \
	  $(SPARE_DIR)/window_fault/patches/fast/reset_refuse_window_rtl.patch spare/reset_trials_tb.patch
	for period in $(SPARE_PERIOD_NS) $(FAST_PERIOD_NS); do \
	  dir=$(SPARE_DIR)/window_fault/bench_$$period; \
	  ! $(MAKE) --no-print-directory bench-run BENCH_RUNS=test=core_reset BENCH_DIR=$$dir \
	    BENCH_RTL="$(subst $(SPARE_DIR)/src/,$(SPARE_DIR)/window_fault/src/,$(SPARE_RTL))" \
	    BENCH_SOURCES="$(addprefix $(SPARE_DIR)/window_fault/src/,$(BENCH_SOURCES))" \
	    BENCH_MODELS="$$dir/fakeram7_256x32.v $$dir/fakeram7_256x256.v $(addprefix $(SPARE_DIR)/window_fault/src/,$(filter tb/%,$(BENCH_MODELS)))" \
	    BENCH_PERIOD_NS=$$period > $(SPARE_DIR)/window_fault/bench_$$period.log 2>&1 || exit 1; \
	  grep -E '^test=core_reset' $(SPARE_DIR)/window_fault/bench_$$period.log; \
	done
	@echo "spare-window-fault: the one-cycle window fails the bench at $(SPARE_PERIOD_NS) and $(FAST_PERIOD_NS) ns"

spare-synth: spare-sources
	$(SPARE_MAKE) synth

# flow stages, reports and checks of the base's layout
SPARE_FLOW_TARGETS = place picture place-report trace-start floorplan-check floorplan-check-test flow-checks-test equivalence \
  cts grt route eco final final-picture unit-picture output-stage cell-report worst-paths \
  scan-check scan-check-test clock-layers final-check final-check-test
.PHONY: $(addprefix spare-,$(SPARE_FLOW_TARGETS))

$(addprefix spare-,$(SPARE_FLOW_TARGETS)): spare-%: spare-synth
	$(SPARE_MAKE) $*

.PHONY: spare-reset-check
spare-reset-check: spare-sources
	$(MAKE) --no-print-directory reset-check OWN_DIR=$(SPARE_OWN_DIR) OWN_RTL="$(SPARE_RTL)"

# spare census of a layout: $(call spare_census,DEF,LOG,EDIT)
spare_census = SPARE_DEF=$(abspath $(1)) SPARE_PLAN=$(abspath $(SPARE_PLAN_FILE)) \
  SPARE_RECORD=$(abspath $(SPARE_FLOW_DIR))/results/asap7/vta/base/spare_cells.txt $(3) $(OWN_TOOL) scripts/spare_census.tcl > $(2) 2>&1

.PHONY: spare-census spare-census-test
SPARE_PLACED_STAGE ?= final
spare-census: spare-synth
	$(SPARE_MAKE) $(SPARE_FLOW_DIR)/vta_$(SPARE_PLACED_STAGE).def
	mkdir -p $(SPARE_OWN_DIR)
	$(call spare_census,$(SPARE_FLOW_DIR)/vta_$(SPARE_PLACED_STAGE).def,$(SPARE_OWN_DIR)/spare_census.log,); \
	  status=$$?; $(OWN_QUIET) $(SPARE_OWN_DIR)/spare_census.log; exit $$status

# a damaged copy must fail, each fault named
spare-census-test: spare-synth
	$(SPARE_MAKE) $(SPARE_FLOW_DIR)/vta_$(SPARE_PLACED_STAGE).def
	mkdir -p $(SPARE_OWN_DIR)
	! $(call spare_census,$(SPARE_FLOW_DIR)/vta_$(SPARE_PLACED_STAGE).def,$(SPARE_OWN_DIR)/spare_fault.log,\
	  SPARE_EDIT=$(CURDIR)/tests/cases/spare_fault.tcl)
	$(OWN_QUIET) $(SPARE_OWN_DIR)/spare_fault.log
	$(call own_expect,tests/cases/spare_fault.expected,$(SPARE_OWN_DIR)/spare_fault.log)
	@echo "spare-census-test: every damage of the copy is caught"

# sign-off run of the base; passes only on SIGNOFF PASS
SPARE_SIGNOFF_ARGS ?=
.PHONY: spare-signoff-run spare-own-checks spare-signoff
spare-signoff-run:
	mkdir -p $(SPARE_OWN_DIR)
	signoff run signoff/vta_spare.toml -j $(OWN_THREADS) $(SPARE_SIGNOFF_ARGS) > $(SPARE_OWN_DIR)/signoff.log 2>&1; \
	  status=$$?; grep -E '^([A-Z/]+  [a-z]|figures:)' $(SPARE_OWN_DIR)/signoff.log; \
	  verdict=$$(grep '^SIGNOFF ' $(SPARE_OWN_DIR)/signoff.log | tail -n 1); echo "$${verdict:-no verdict in $(SPARE_OWN_DIR)/signoff.log}"; \
	  [ $$status -eq 0 ] && [[ "$$verdict" == "SIGNOFF PASS"* ]]

SPARE_OWN_TARGETS = spare-bench spare-bench-fast table-depths spare-window-fault spare-reset-check scan-check clock-layers final-check \
  spare-census scan-check-test clock-layers-test final-check-test spare-census-test
spare-own-checks: spare-synth
	MAKE="$(MAKE)" scripts/run_checks.sh $(SPARE_OWN_DIR)/logs $(SPARE_SETTINGS) $(SPARE_OWN_TARGETS)

# the base signed off: its layout, its sign-off run, then the own checks; the
# release 1.2 layout is its frozen footprint
spare-signoff: spare-synth eco-layout
	$(SPARE_MAKE) final
	MAKE="$(MAKE)" scripts/run_checks.sh $(SPARE_OWN_DIR)/logs $(SPARE_SETTINGS) spare-signoff-run $(SPARE_OWN_TARGETS)

# release 1.4 hand-off from the base's layout and its sign-off run, with the spare cell table
SPARE_HANDOFF_SIGNOFF ?= $(BUILD)/signoff/vta-spare
SPARE_HANDOFF = $(MAKE) --no-print-directory $(SPARE_SETTINGS) VTA_CORE_PERIOD=1250 HANDOFF_DIR=$(SPARE_DIR)/handoff \
  HANDOFF_LOGS=$(SPARE_DIR)/handoff_logs HANDOFF_SIGNOFF=$(SPARE_HANDOFF_SIGNOFF) HANDOFF_RELEASE=1.4 \
  HANDOFF_SPARE_PLAN=$(abspath $(SPARE_PLAN_FILE))

.PHONY: spare-handoff spare-handoff-check spare-handoff-check-test spare-lef-check

spare-handoff: spare-synth
	$(SPARE_HANDOFF) handoff

spare-handoff-check: spare-synth
	$(SPARE_HANDOFF) handoff-check

spare-handoff-check-test: spare-synth
	$(SPARE_HANDOFF) handoff-check-test

# the abstract must equal release 1.2's
spare-lef-check: spare-handoff
	python3 scripts/release_start_check.py view $(ECO_RELEASE_MANIFEST) vta.lef $(SPARE_DIR)/handoff/vta.lef

# drive, delay, load limit and leakage of the spare cells, for the plan's derivation
.PHONY: spare-figures
spare-figures: scripts/spare_figures.tcl
	sta -exit scripts/spare_figures.tcl

# power of the spare cells as a group, from the instance table of the base's
# sign-off run (TT workload), against the whole
.PHONY: spare-power
spare-power:
	awk -F'\t' 'NR > 1 { total += $$6; if ($$1 ~ /^spare_/) { spares += $$6; leakage += $$5; count++ } } \
	  END { if (count == 0) { print "spare power: no spare cell in the table"; exit 1 } \
	  printf "spare power: %d cells, %.4f mW of %.3f mW, leakage %.5f mW\n", count, spares * 1e3, total * 1e3, leakage * 1e3 }' \
	  $(SPARE_HANDOFF_SIGNOFF)/power/instances.tsv

# the final layout with the spare cells in red and the control registers in blue
.PHONY: spare-cells-picture
spare-cells-picture: $(SPARE_DIR)/spare_cells.png

$(SPARE_DIR)/spare_cells.png: $(SPARE_FLOW_DIR)/vta_final.def spare/picture.py $(SPARE_PLAN_FILE)
	$(PICTURE_PYTHON) spare/picture.py $< $@ \
	  $$(awk '$$1 == "groups" { groups = $$2 } $$1 == "cell" { cells += $$3 } END { print groups * (cells + 1) }' $(SPARE_PLAN_FILE)) \
	  $(PICTURE_LEFS)
