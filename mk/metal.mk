# Release 1.4.1, a metal-only change on the release 1.4 base: CNT_OVERFLOW,
# CNT_RANGE and CNT_EXPIRED saturate, made with the base's spare cells.
METAL_DIR := $(BUILD)/metal
METAL_RTL_PATCHES := metal/saturate_rtl.patch
METAL_TB_PATCHES := metal/saturate_tb.patch
METAL_PATCHES = $(SPARE_PATCHES) $(METAL_RTL_PATCHES) $(wildcard $(METAL_TB_PATCHES))
METAL_RTL = $(subst $(SPARE_DIR)/src/,$(METAL_DIR)/src/,$(SPARE_RTL))
METAL_BENCH_SOURCES = $(addprefix $(METAL_DIR)/src/,$(BENCH_SOURCES))
METAL_BENCH_TB_MODELS = $(addprefix $(METAL_DIR)/src/,$(filter tb/%,$(BENCH_MODELS)))

.PHONY: metal-sources metal-bench metal-bench-fast

metal-sources:
	scripts/eco_sources.sh $(METAL_DIR) $(METAL_PATCHES)

# the testbench, with its unit checks, on the copies at 1.25 ns and at the
# 937.5 MHz grade's 1.066 ns
metal-bench: metal-sources
	$(MAKE) --no-print-directory bench-run BENCH_DIR=$(METAL_DIR)/bench BENCH_RTL="$(METAL_RTL)" \
	  BENCH_SOURCES="$(METAL_BENCH_SOURCES)" \
	  BENCH_MODELS="$(METAL_DIR)/bench/fakeram7_256x32.v $(METAL_DIR)/bench/fakeram7_256x256.v $(METAL_BENCH_TB_MODELS)"

metal-bench-fast: metal-sources
	$(MAKE) --no-print-directory bench-run BENCH_DIR=$(METAL_DIR)/bench_fast BENCH_RTL="$(METAL_RTL)" \
	  BENCH_SOURCES="$(METAL_BENCH_SOURCES)" \
	  BENCH_MODELS="$(METAL_DIR)/bench_fast/fakeram7_256x32.v $(METAL_DIR)/bench_fast/fakeram7_256x256.v $(METAL_BENCH_TB_MODELS)" \
	  BENCH_PERIOD_NS=$(FAST_PERIOD_NS)

# synthesis of the patched copies with the base's settings; the netlist is the
# reference that the changed layout is proved equal to
METAL_FLOW_DIR := $(METAL_DIR)/flow
METAL_OWN_DIR := $(METAL_DIR)/own
METAL_SETTINGS = $(subst $(SPARE_DIR)/,$(METAL_DIR)/,$(SPARE_SETTINGS))
METAL_MAKE = $(MAKE) --no-print-directory $(METAL_SETTINGS)

.PHONY: metal-synth
metal-synth: metal-sources
	$(METAL_MAKE) synth

# The change: release 1.4's final DEF, changed in a scratch session that
# routes only the changed nets, the new wires spliced into that DEF, then the
# flow's final stage and stream. No stage of the base runs again on cells.
METAL_RESULTS = $(METAL_FLOW_DIR)/results/asap7/vta/base
METAL_LOGS = $(METAL_FLOW_DIR)/logs/asap7/vta/base
METAL_REPORTS = $(METAL_FLOW_DIR)/reports/asap7/vta/base
METAL_FLOW_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(abspath $(METAL_FLOW_DIR)) NUM_CORES=$(FLOW_THREADS) \
  FLOW_NETLIST=$(abspath $(METAL_DIR)/synth/vta.v) FLOW_SDC=$(abspath $(FLOW_SDC)) FILL_CELLS='$(FLOW_FILL_CELLS)'
METAL_BASE_FLOW := $(BUILD)/spare/flow
METAL_BASE_RESULTS := $(METAL_BASE_FLOW)/results/asap7/vta/base

# layers that the change may draw on, and the spare plan's bounds
METAL_LAYERS := M1 M2 M3 M4 V1 V2 V3
METAL_COUNTERS := overflow range expired
METAL_SETTINGS_ECO = METAL_LAYERS="$(METAL_LAYERS)" METAL_COUNTERS="$(METAL_COUNTERS)" METAL_REACH_UM=17 \
  METAL_SPREAD_UM=2 METAL_WINDOW_MARGIN_UM=20 METAL_START_DEF=$(abspath $(METAL_RESULTS)/6_start.def) \
  METAL_SPARE_TABLE=$(abspath $(METAL_RESULTS)/6_start_spares.txt) METAL_REPORTS=$(abspath $(METAL_REPORTS)) \
  METAL_SCRATCH_DEF=$(abspath $(METAL_RESULTS)/5_4_metal_scratch.def) METAL_CHANGE=$(abspath $(METAL_RESULTS)/metal_change.txt) \
  METAL_RECORD=$(abspath $(METAL_RESULTS)/metal_spares.txt)

.PHONY: metal-layout
metal-layout: $(METAL_FLOW_DIR)/vta_final.def $(METAL_FLOW_DIR)/vta_final.gds

$(METAL_RESULTS)/6_start.def: $(METAL_BASE_FLOW)/vta_final.def
	mkdir -p $(@D)
	cp $(METAL_BASE_RESULTS)/6_final.sdc $(METAL_RESULTS)/6_start.sdc
	cp $(METAL_BASE_RESULTS)/spare_cells.txt $(METAL_RESULTS)/6_start_spares.txt
	cp $< $@

$(METAL_RESULTS)/5_4_metal_scratch.def: $(METAL_RESULTS)/6_start.def metal/saturate.tcl
	rm -f $@ $(METAL_RESULTS)/metal_change.txt $(METAL_RESULTS)/metal_spares.txt
	mkdir -p $(METAL_LOGS) $(METAL_REPORTS)
	$(METAL_SETTINGS_ECO) $(METAL_FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/metal/saturate.tcl \
	  > $(METAL_LOGS)/5_4_metal.log 2>&1 || { tail -n 40 $(METAL_LOGS)/5_4_metal.log; exit 1; }
	grep -E '^metal: ' $(METAL_LOGS)/5_4_metal.log
	test -s $@

$(METAL_RESULTS)/5_4_metal.def: $(METAL_RESULTS)/5_4_metal_scratch.def scripts/def_splice.py
	python3 scripts/def_splice.py $(METAL_RESULTS)/6_start.def $< $(METAL_RESULTS)/metal_change.txt $@.part
	mv $@.part $@

$(METAL_RESULTS)/5_route.odb: $(METAL_RESULTS)/5_4_metal.def metal/load_def.tcl
	rm -f $(METAL_RESULTS)/5_route.* $(METAL_RESULTS)/6_*.odb $(METAL_RESULTS)/6_final.*
	METAL_DEF=$(abspath $<) $(METAL_FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/metal/load_def.tcl \
	  > $(METAL_LOGS)/5_4_metal_load.log 2>&1 || { tail -n 40 $(METAL_LOGS)/5_4_metal_load.log; exit 1; }
	cp $(METAL_RESULTS)/6_start.sdc $(METAL_RESULTS)/5_route.sdc
	test -s $@

$(METAL_RESULTS)/6_final.def: $(METAL_RESULTS)/5_route.odb $(FINAL_SCRIPTS)
	rm -f $(METAL_RESULTS)/6_final.* $(METAL_RESULTS)/6_1_*
	$(METAL_FLOW_MAKE) do-finish
	grep -E '^final: |^clock layers: ' $(METAL_LOGS)/6_report.log

$(METAL_RESULTS)/6_final.gds: $(METAL_RESULTS)/6_final.def $(FLOW_STREAM_TECH)
	$(METAL_FLOW_MAKE) do-gds KLAYOUT_TECH_FILE=$(abspath $(FLOW_STREAM_TECH))

$(METAL_FLOW_DIR)/vta_final.def: $(METAL_RESULTS)/6_final.def
	cp $< $@
	cp $(METAL_REPORTS)/clock_layers.rpt $(METAL_FLOW_DIR)/vta_clock_layers.rpt

$(METAL_FLOW_DIR)/vta_final.gds: $(METAL_RESULTS)/6_final.gds
	cp $< $@

# slack of the changed paths, on the change and on the base
METAL_PATHS_RUN = METAL_COUNTERS="$(METAL_COUNTERS)" $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_CONFIG) NUM_CORES=$(FLOW_THREADS) FLOW_SDC=$(abspath $(FLOW_SDC)) run RUN_SCRIPT=$(CURDIR)/metal/paths.tcl
.PHONY: metal-paths
metal-paths: $(METAL_FLOW_DIR)/vta_final.def
	mkdir -p $(METAL_OWN_DIR)
	$(METAL_PATHS_RUN) WORK_HOME=$(abspath $(METAL_BASE_FLOW)) > $(METAL_OWN_DIR)/paths_base.log 2>&1 || { tail -n 20 $(METAL_OWN_DIR)/paths_base.log; exit 1; }
	$(METAL_PATHS_RUN) WORK_HOME=$(abspath $(METAL_FLOW_DIR)) > $(METAL_OWN_DIR)/paths.log 2>&1 || { tail -n 20 $(METAL_OWN_DIR)/paths.log; exit 1; }
	@echo "release 1.4:"; grep '^paths: ' $(METAL_OWN_DIR)/paths_base.log
	@echo "release 1.4.1:"; grep '^paths: ' $(METAL_OWN_DIR)/paths.log
