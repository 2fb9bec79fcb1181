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

# the rebuilt start against release 1.1: netlist and GDS against the hand-off
# manifest, the DEF and the GDS without its dates against the hashes that
# release_start_check.py recorded from the release's own build
ECO_RELEASE_MANIFEST := eco/release_1_1_manifest.txt
ECO_RELEASE_LAYOUT := eco/release_1_1_layout.sha256
eco_start_check = python3 scripts/release_start_check.py check $(ECO_RELEASE_MANIFEST) $(ECO_RELEASE_LAYOUT) \
  $(FLOW_DIR)/vta_final.def $(1) $(FLOW_RESULTS)/6_final.v

.PHONY: eco-start-check eco-start-check-test eco-own-checks eco-signoff-run eco-signoff

eco-start-check: $(FLOW_DIR)/vta_final.def $(FLOW_DIR)/vta_final.gds scripts/release_start_check.py
	$(call eco_start_check,$(FLOW_DIR)/vta_final.gds)

# a copy of the GDS with one byte changed half way through must fail
eco-start-check-test: $(FLOW_DIR)/vta_final.def $(FLOW_DIR)/vta_final.gds scripts/release_start_check.py
	mkdir -p $(ECO_DIR)/own
	python3 -c 'import sys; data = bytearray(open(sys.argv[1], "rb").read()); data[len(data) // 2] ^= 1; \
	  open(sys.argv[2], "wb").write(data)' $(FLOW_DIR)/vta_final.gds $(ECO_DIR)/own/start_fault.gds
	! $(call eco_start_check,$(ECO_DIR)/own/start_fault.gds) > $(ECO_DIR)/own/start_fault.log 2>&1
	cat $(ECO_DIR)/own/start_fault.log
	grep -q '^gds .*FAIL\|^FAIL' $(ECO_DIR)/own/start_fault.log
	@echo "eco-start-check-test: the changed GDS is caught"

# the own checks on the ECO's layout and patched copies; the fault cases of
# the checks are the release's, and the RTL check runs on the patched copies
ECO_OWN_DIR := $(ECO_DIR)/own
eco-reset-check: eco-sources
	$(MAKE) --no-print-directory reset-check OWN_DIR=$(ECO_OWN_DIR) OWN_RTL="$(ECO_RTL)"

ECO_SIGNOFF_ARGS ?=
eco-signoff-run: eco-sources $(ECO_DIR)/synth/vta.v $(ECO_FLOW_DIR)/vta_final.def $(ECO_FLOW_DIR)/vta_final.gds
	mkdir -p $(ECO_OWN_DIR)
	signoff run signoff/vta_eco.toml -j $(OWN_THREADS) $(ECO_SIGNOFF_ARGS) > $(ECO_OWN_DIR)/signoff.log 2>&1; \
	  status=$$?; grep -E '^([A-Z/]+  [a-z]|figures:)' $(ECO_OWN_DIR)/signoff.log; \
	  verdict=$$(grep '^SIGNOFF ' $(ECO_OWN_DIR)/signoff.log | tail -n 1); echo "$${verdict:-no verdict in $(ECO_OWN_DIR)/signoff.log}"; \
	  [ $$status -eq 0 ] && [[ "$$verdict" == "SIGNOFF PASS"* ]]

ECO_OWN_SETTINGS = OWN_DIR=$(ECO_OWN_DIR) OWN_DEF=$(ECO_FLOW_DIR)/vta_final.def
eco-own-checks:
	MAKE="$(MAKE)" scripts/run_checks.sh $(ECO_OWN_DIR)/logs $(ECO_OWN_SETTINGS) eco-bench eco-reset-check scan-check \
	  clock-layers final-check eco-start-check scan-check-test clock-layers-test final-check-test eco-start-check-test

# the ECO signed off: its sign-off run, then the own checks
eco-signoff: eco-synth $(ECO_FLOW_DIR)/vta_final.def $(ECO_FLOW_DIR)/vta_final.gds
	MAKE="$(MAKE)" scripts/run_checks.sh $(ECO_OWN_DIR)/logs $(ECO_OWN_SETTINGS) eco-signoff-run eco-bench eco-reset-check \
	  scan-check clock-layers final-check eco-start-check scan-check-test clock-layers-test final-check-test \
	  eco-start-check-test

# release 1.2 hand-off from the ECO's layout and its sign-off run; the layout
# is made here first, so that the hand-off's make takes it as it is
ECO_HANDOFF_SIGNOFF ?= $(BUILD)/signoff/vta-eco
ECO_HANDOFF = $(MAKE) --no-print-directory FLOW_DIR=$(ECO_FLOW_DIR) HANDOFF_DIR=$(ECO_DIR)/handoff \
  HANDOFF_LOGS=$(ECO_DIR)/handoff_logs HANDOFF_SIGNOFF=$(ECO_HANDOFF_SIGNOFF) HANDOFF_RELEASE=1.2 \
  -o $(ECO_FLOW_DIR)/vta_final.def -o $(ECO_FLOW_DIR)/vta_final.gds -o $(ECO_RESULTS)/6_final.def

.PHONY: eco-handoff eco-handoff-check eco-handoff-check-test eco-lef-check

eco-handoff: eco-layout
	$(ECO_HANDOFF) handoff

eco-handoff-check: eco-layout
	$(ECO_HANDOFF) handoff-check

eco-handoff-check-test: eco-layout
	$(ECO_HANDOFF) handoff-check-test

# the abstract that integration placed must not change
eco-lef-check: eco-handoff
	python3 scripts/release_start_check.py view $(ECO_RELEASE_MANIFEST) vta.lef $(ECO_DIR)/handoff/vta.lef

# the new cells in red and the cells that they join in cyan, over the strip
# from the drain to the STATUS registers
.PHONY: eco-picture
eco-picture: $(ECO_DIR)/eco_cells.png

$(ECO_DIR)/eco_cells.png: $(ECO_FLOW_DIR)/vta_final.def eco/picture.py
	$(PICTURE_PYTHON) eco/picture.py $< $@ $(PICTURE_LEFS)

# the rebuilt release 1.2 views against the release's manifest
# (eco/release_1_2_manifest.txt, written by make eco-handoff at commit a93533c);
# the GDS and the SPEF carry the date of their writing and are left out, and
# so are the SDC files, whose constraints check the grade's macros since
# release 1.7 (make eco-handoff-compare at commit 9529671 compares them)
ECO_HANDOFF_MANIFEST := eco/release_1_2_manifest.txt
ECO_COMPARED_VIEWS = vta.lef vta_slow.lib vta_fast.lib vta.v grade.tcl write_grade.tcl vta_clock_layers.rpt \
  vta_scan_chains.txt
.PHONY: eco-handoff-compare
eco-handoff-compare: eco-handoff scripts/release_start_check.py
	status=0; for view in $(ECO_COMPARED_VIEWS); do \
	  python3 scripts/release_start_check.py view $(ECO_HANDOFF_MANIFEST) $$view $(ECO_DIR)/handoff/$$view || status=1; \
	done; exit $$status
