# Release 1.2, a functional ECO of the release 1.1 layout. The release 1.1
# sources stay as they are, and the patches in eco/ are applied to copies.
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/expired_seen_rtl.patch eco/expired_seen_tb.patch
ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' | \
  sed 's|[^ ]*|$(ECO_SRC)/&|g')
ECO_BENCH_SOURCES = $(addprefix $(ECO_SRC)/,$(BENCH_SOURCES))
ECO_BENCH_MODELS = $(addprefix $(ECO_SRC)/,$(filter tb/%,$(BENCH_MODELS))) \
  $(ECO_DIR)/bench/fakeram7_256x32.v $(ECO_DIR)/bench/fakeram7_256x256.v

.PHONY: eco-sources eco-bench

# the copies are rewritten only where a patch or a source changed them
eco-sources:
	scripts/eco_sources.sh $(ECO_DIR) $(wildcard $(ECO_PATCHES))

# the testbench, with its unit checks, on the patched copies
eco-bench: eco-sources
	$(MAKE) --no-print-directory bench-run BENCH_DIR=$(ECO_DIR)/bench BENCH_RTL="$(ECO_RTL)" \
	  BENCH_SOURCES="$(ECO_BENCH_SOURCES)" BENCH_MODELS="$(ECO_BENCH_MODELS)"

# the layout: release 1.1's routed database, changed by eco/expired_seen.tcl,
# then the flow's own final stage and stream
ECO_FLOW_DIR := $(ECO_DIR)/flow
ECO_RESULTS = $(ECO_FLOW_DIR)/results/asap7/vta/base
ECO_LOGS = $(ECO_FLOW_DIR)/logs/asap7/vta/base
ECO_REPORTS = $(ECO_FLOW_DIR)/reports/asap7/vta/base
ECO_FLOW_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(abspath $(ECO_FLOW_DIR)) NUM_CORES=$(FLOW_THREADS) \
  FLOW_NETLIST=$(abspath $(ECO_DIR)/synth/vta.v) FLOW_SDC=$(abspath $(FLOW_SDC)) FILL_CELLS='$(FLOW_FILL_CELLS)'

.PHONY: eco-layout

eco-layout: $(ECO_FLOW_DIR)/vta_final.def $(ECO_FLOW_DIR)/vta_final.gds

$(ECO_RESULTS)/5_4_start.odb: $(FLOW_RESULTS)/6_final.odb
	mkdir -p $(@D)
	cp $< $@
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_4_start.sdc

$(ECO_RESULTS)/5_route.odb: $(ECO_RESULTS)/5_4_start.odb eco/expired_seen.tcl
	rm -f $(ECO_RESULTS)/5_4_eco* $(ECO_RESULTS)/5_route.* $(ECO_RESULTS)/6_*
	mkdir -p $(ECO_LOGS)
	$(ECO_FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/eco/expired_seen.tcl \
	  > $(ECO_LOGS)/5_4_eco.log 2>&1 || { tail -n 40 $(ECO_LOGS)/5_4_eco.log; exit 1; }
	grep -E '^eco: ' $(ECO_LOGS)/5_4_eco.log
	test -s $@
	cp $(ECO_RESULTS)/5_4_start.sdc $(ECO_RESULTS)/5_route.sdc

$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/5_route.odb $(FINAL_SCRIPTS)
	rm -f $(ECO_RESULTS)/6_*
	$(ECO_FLOW_MAKE) do-finish
	grep -E '^final: |^clock layers: ' $(ECO_LOGS)/6_report.log

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def $(FLOW_STREAM_TECH)
	$(ECO_FLOW_MAKE) do-gds KLAYOUT_TECH_FILE=$(abspath $(FLOW_STREAM_TECH))

$(ECO_FLOW_DIR)/vta_final.def: $(ECO_RESULTS)/6_final.def
	cp $< $@
	cp $(ECO_REPORTS)/clock_layers.rpt $(ECO_FLOW_DIR)/vta_clock_layers.rpt

$(ECO_FLOW_DIR)/vta_final.gds: $(ECO_RESULTS)/6_final.gds
	cp $< $@
