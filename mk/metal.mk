# Release 1.4.1, a metal-only change on the release 1.4 base: CNT_OVERFLOW,
# CNT_RANGE and CNT_EXPIRED saturate, made with the base's spare cells.
METAL_DIR := $(BUILD)/metal
METAL_RTL_PATCHES := metal/saturate_rtl.patch
METAL_TB_PATCHES := metal/saturate_tb.patch metal/regress_tb.patch
METAL_PATCHES = $(SPARE_1_4_PATCHES) $(METAL_RTL_PATCHES) $(wildcard $(METAL_TB_PATCHES))
METAL_RTL = $(subst $(SPARE_DIR)/src/,$(METAL_DIR)/src/,$(SPARE_RTL))
METAL_BENCH_SOURCES = $(addprefix $(METAL_DIR)/src/,$(BENCH_SOURCES))
METAL_BENCH_TB_MODELS = $(addprefix $(METAL_DIR)/src/,$(filter tb/%,$(BENCH_MODELS)))

.PHONY: metal-sources metal-bench metal-bench-fast

metal-sources:
	scripts/eco_sources.sh $(METAL_DIR) $(METAL_PATCHES)

# the testbench, with its unit checks, on the copies at 1.25 ns and at the
# 937.5 MHz grade's 1.066 ns
# the bench's runs, the saturation trials and the seeds that failed the
# release 1.4 copies in the regression
METAL_BENCH_RUNS = $(BENCH_RUNS) $(METAL_SATURATE_RUNS) $(REGRESS_FIXED_RUNS)
METAL_BENCH_RUNS_FAST = $(BENCH_RUNS) $(METAL_SATURATE_RUNS) $(REGRESS_FIXED_RUNS_FAST)

metal-bench: metal-sources
	$(MAKE) --no-print-directory bench-run BENCH_DIR=$(METAL_DIR)/bench BENCH_RTL="$(METAL_RTL)" \
	  BENCH_SOURCES="$(METAL_BENCH_SOURCES)" BENCH_RUNS="$(METAL_BENCH_RUNS)" \
	  BENCH_MODELS="$(METAL_DIR)/bench/fakeram7_256x32.v $(METAL_DIR)/bench/fakeram7_256x256.v $(METAL_BENCH_TB_MODELS)"

metal-bench-fast: metal-sources
	$(MAKE) --no-print-directory bench-run BENCH_DIR=$(METAL_DIR)/bench_fast BENCH_RTL="$(METAL_RTL)" \
	  BENCH_SOURCES="$(METAL_BENCH_SOURCES)" BENCH_RUNS="$(METAL_BENCH_RUNS_FAST)" \
	  BENCH_MODELS="$(METAL_DIR)/bench_fast/fakeram7_256x32.v $(METAL_DIR)/bench_fast/fakeram7_256x256.v $(METAL_BENCH_TB_MODELS)" \
	  BENCH_PERIOD_NS=$(FAST_PERIOD_NS)

# synthesis of the patched copies with the base's settings; the netlist is the
# reference that the changed layout is proved equal to
METAL_FLOW_DIR := $(METAL_DIR)/flow
METAL_OWN_DIR := $(METAL_DIR)/own
METAL_SETTINGS = $(subst $(SPARE_DIR)/,$(METAL_DIR)/,$(SPARE_SETTINGS))
METAL_MAKE = $(MAKE) --no-print-directory $(METAL_SETTINGS)

# cells and area by unit of release 1.4.1's copies, each unit synthesized
# apart at the layout period, beside which later derivatives count theirs
.PHONY: metal-synth-units
metal-synth-units: metal-sources
	$(METAL_MAKE) synth-units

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
	cp $(METAL_BASE_RESULTS)/spare_cells.txt $(METAL_RESULTS)/spare_cells.txt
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
	METAL_DEF=$(abspath $<) METAL_SPARE_TABLE=$(abspath $(METAL_RESULTS)/6_start_spares.txt) \
	  $(METAL_FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/metal/load_def.tcl \
	  > $(METAL_LOGS)/5_4_metal_load.log 2>&1 || { tail -n 40 $(METAL_LOGS)/5_4_metal_load.log; exit 1; }
	cp $(METAL_RESULTS)/6_start.sdc $(METAL_RESULTS)/5_route.sdc
	test -s $@

$(METAL_RESULTS)/6_final.def: $(METAL_RESULTS)/5_route.odb $(FINAL_SCRIPTS)
	rm -f $(METAL_RESULTS)/6_final.* $(METAL_RESULTS)/6_1_*
	$(METAL_FLOW_MAKE) do-finish
	grep -E '^final: |^clock layers: ' $(METAL_LOGS)/6_report.log

# streamed with the base's layer map
$(METAL_RESULTS)/6_final.gds: $(METAL_RESULTS)/6_final.def | $(METAL_BASE_FLOW)/vta_final.gds
	$(METAL_FLOW_MAKE) do-gds KLAYOUT_TECH_FILE=$(abspath $(METAL_BASE_FLOW)/stream.lyt)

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

# spare census of the changed layout: unused spares as in release 1.4, used
# ones on the nets of the committed change record
METAL_USED := metal/used_spares.txt
metal_census = SPARE_DEF=$(abspath $(METAL_FLOW_DIR)/vta_final.def) SPARE_PLAN=$(abspath $(SPARE_PLAN_FILE)) \
  SPARE_RECORD=$(abspath $(METAL_RESULTS)/6_start_spares.txt) SPARE_USED=$(abspath $(1)) $(OWN_TOOL) scripts/spare_census.tcl > $(2) 2>&1

.PHONY: metal-census metal-census-test
metal-census: $(METAL_FLOW_DIR)/vta_final.def
	mkdir -p $(METAL_OWN_DIR)
	$(call metal_census,$(METAL_USED),$(METAL_OWN_DIR)/spare_census.log); \
	  status=$$?; $(OWN_QUIET) $(METAL_OWN_DIR)/spare_census.log; exit $$status

# a damaged copy of the record must fail, each damage named
metal-census-test: $(METAL_FLOW_DIR)/vta_final.def
	mkdir -p $(METAL_OWN_DIR)
	sed -f tests/cases/metal_used_fault.sed $(METAL_USED) > $(METAL_OWN_DIR)/used_fault.txt
	! $(call metal_census,$(METAL_OWN_DIR)/used_fault.txt,$(METAL_OWN_DIR)/spare_census_fault.log)
	$(OWN_QUIET) $(METAL_OWN_DIR)/spare_census_fault.log
	$(call own_expect,tests/cases/metal_used_fault.expected,$(METAL_OWN_DIR)/spare_census_fault.log)
	@echo "metal-census-test: every damage of the record is caught"

# the saturation trials alone, the own test that the faults of vta-metal fail
.PHONY: metal-bench-saturate
metal-bench-saturate: metal-sources
	$(MAKE) --no-print-directory bench-run BENCH_DIR=$(METAL_DIR)/bench BENCH_RTL="$(METAL_RTL)" \
	  BENCH_SOURCES="$(METAL_BENCH_SOURCES)" BENCH_RUNS="$(METAL_SATURATE_RUNS)" \
	  BENCH_MODELS="$(METAL_DIR)/bench/fakeram7_256x32.v $(METAL_DIR)/bench/fakeram7_256x256.v $(METAL_BENCH_TB_MODELS)"

# the rebuilt base against release 1.4: netlist and GDS against its hand-off
# manifest (spare/release_1_4_manifest.txt, written by make spare-handoff at
# commit 31e6cf4), the DEF and the GDS without its dates against the hashes
# that release_start_check.py recorded from that build
METAL_RELEASE_MANIFEST := spare/release_1_4_manifest.txt
METAL_RELEASE_LAYOUT := spare/release_1_4_layout.sha256
metal_start_check = python3 scripts/release_start_check.py check $(METAL_RELEASE_MANIFEST) $(METAL_RELEASE_LAYOUT) \
  $(METAL_BASE_FLOW)/vta_final.def $(1) $(METAL_BASE_RESULTS)/6_final.v

.PHONY: metal-start-check metal-start-check-test metal-equivalence metal-reset-check
metal-start-check: $(METAL_BASE_FLOW)/vta_final.def $(METAL_BASE_FLOW)/vta_final.gds scripts/release_start_check.py
	$(call metal_start_check,$(METAL_BASE_FLOW)/vta_final.gds)

# a copy of the GDS with one byte changed half way through must fail
metal-start-check-test: $(METAL_BASE_FLOW)/vta_final.def $(METAL_BASE_FLOW)/vta_final.gds scripts/release_start_check.py
	mkdir -p $(METAL_OWN_DIR)
	python3 -c 'import sys; data = bytearray(open(sys.argv[1], "rb").read()); data[len(data) // 2] ^= 1; \
	  open(sys.argv[2], "wb").write(data)' $(METAL_BASE_FLOW)/vta_final.gds $(METAL_OWN_DIR)/start_fault.gds
	! $(call metal_start_check,$(METAL_OWN_DIR)/start_fault.gds) > $(METAL_OWN_DIR)/start_fault.log 2>&1
	cat $(METAL_OWN_DIR)/start_fault.log
	grep -q '^gds .*FAIL\|^FAIL' $(METAL_OWN_DIR)/start_fault.log
	@echo "metal-start-check-test: the changed GDS is caught"

# the final netlist of the change against the patched copies' RTL
metal-equivalence: metal-synth $(METAL_FLOW_DIR)/vta_final.def
	$(METAL_MAKE) equivalence EQ_NETLIST=$(abspath $(METAL_RESULTS)/6_final.v)

metal-reset-check: metal-sources
	$(MAKE) --no-print-directory reset-check OWN_DIR=$(METAL_OWN_DIR) OWN_RTL="$(METAL_RTL)"

# sign-off run of the change; passes only on SIGNOFF PASS
METAL_SIGNOFF_ARGS ?=
.PHONY: metal-signoff-run metal-own-checks metal-signoff
metal-signoff-run: metal-sources
	mkdir -p $(METAL_OWN_DIR)
	signoff run signoff/vta_metal.toml -j $(OWN_THREADS) $(METAL_SIGNOFF_ARGS) > $(METAL_OWN_DIR)/signoff.log 2>&1; \
	  status=$$?; grep -E '^([A-Z/]+  [a-z]|figures:)' $(METAL_OWN_DIR)/signoff.log; \
	  verdict=$$(grep '^SIGNOFF ' $(METAL_OWN_DIR)/signoff.log | tail -n 1); echo "$${verdict:-no verdict in $(METAL_OWN_DIR)/signoff.log}"; \
	  [ $$status -eq 0 ] && [[ "$$verdict" == "SIGNOFF PASS"* ]]

# The own checks on the changed layout and the patched copies take the
# base's settings with the change's layout, copies and folder. FLOW_DIR stays
# the base's: set to the change's folder, the flow's rules add their stages'
# prerequisites to the change's final files and run the whole flow there.
METAL_OWN_SETTINGS = $(SPARE_SETTINGS) OWN_DIR=$(METAL_OWN_DIR) OWN_DEF=$(METAL_FLOW_DIR)/vta_final.def \
  OWN_RTL="$(METAL_RTL)"
METAL_OWN_TARGETS = metal-bench metal-bench-fast metal-fault-bench metal-reset-check metal-start-check scan-check \
  clock-layers final-check metal-census metal-paths metal-start-check-test scan-check-test clock-layers-test \
  final-check-test metal-census-test
metal-own-checks: metal-synth metal-layout
	MAKE="$(MAKE)" scripts/run_checks.sh $(METAL_OWN_DIR)/logs $(METAL_OWN_SETTINGS) $(METAL_OWN_TARGETS)

# the change signed off: the base and release 1.2's footprint are made first,
# then the change's layout, its sign-off run and the own checks
metal-signoff: metal-synth metal-layout
	MAKE="$(MAKE)" scripts/run_checks.sh $(METAL_OWN_DIR)/logs $(METAL_OWN_SETTINGS) metal-signoff-run $(METAL_OWN_TARGETS)

# Release 1.4.1 hand-off from the change's layout and its sign-off run, with
# the spare cell table that names the cells used. The hand-off reads the
# change's folder as FLOW_DIR, so its final files are named old to keep the
# flow's rules from making them again.
METAL_HANDOFF_SIGNOFF ?= $(BUILD)/signoff/vta-metal
METAL_HANDOFF = $(MAKE) --no-print-directory $(METAL_SETTINGS) VTA_CORE_PERIOD=1250 HANDOFF_DIR=$(METAL_DIR)/handoff \
  HANDOFF_LOGS=$(METAL_DIR)/handoff_logs HANDOFF_SIGNOFF=$(METAL_HANDOFF_SIGNOFF) HANDOFF_RELEASE=1.4.1 \
  HANDOFF_SPARE_PLAN=$(abspath $(SPARE_PLAN_FILE)) HANDOFF_SPARE_USED=$(abspath $(METAL_USED)) \
  $(foreach file,$(METAL_FLOW_DIR)/vta_final.def $(METAL_FLOW_DIR)/vta_final.gds $(addprefix $(METAL_RESULTS)/,\
  5_route.odb 6_1_fill.odb 6_final.def 6_final.gds 6_final.odb 6_final.v 6_final.spef),-o $(file))

.PHONY: metal-handoff metal-handoff-check metal-handoff-check-test metal-lef-check spare-handoff-compare

metal-handoff: metal-synth
	$(METAL_HANDOFF) handoff

metal-handoff-check: metal-synth
	$(METAL_HANDOFF) handoff-check

metal-handoff-check-test: metal-synth
	$(METAL_HANDOFF) handoff-check-test

# the abstract must equal release 1.2's
metal-lef-check: metal-handoff
	python3 scripts/release_start_check.py view $(ECO_RELEASE_MANIFEST) vta.lef $(METAL_DIR)/handoff/vta.lef

# the rebuilt release 1.4 views against the release's manifest; the GDS and
# the SPEF carry the date of their writing and are left out
SPARE_COMPARED_VIEWS = $(FAST_COMPARED_VIEWS) vta_spare_cells.txt
spare-handoff-compare: spare-handoff scripts/release_start_check.py
	status=0; for view in $(SPARE_COMPARED_VIEWS); do \
	  python3 scripts/release_start_check.py view $(METAL_RELEASE_MANIFEST) $$view $(SPARE_DIR)/handoff/$$view || status=1; \
	done; exit $$status

# The census's check of used cells without the routed change, for CI: the
# committed record's connections are made on a copy of the placed base, and
# the record then passes and a damaged copy of it fails.
METAL_CENSUS_CI_DEF = $(SPARE_FLOW_DIR)/vta_placed.def
metal_census_ci = SPARE_DEF=$(abspath $(METAL_CENSUS_CI_DEF)) SPARE_PLAN=$(abspath $(SPARE_PLAN_FILE)) \
  SPARE_RECORD=$(abspath $(SPARE_FLOW_DIR))/results/asap7/vta/base/spare_cells.txt SPARE_USED=$(abspath $(1)) \
  SPARE_EDIT=$(CURDIR)/tests/cases/metal_used_apply.tcl METAL_USED_APPLIED=$(abspath $(METAL_USED)) \
  $(OWN_TOOL) scripts/spare_census.tcl > $(2) 2>&1
.PHONY: metal-census-placed-test
metal-census-placed-test: spare-synth
	$(SPARE_MAKE) $(METAL_CENSUS_CI_DEF)
	mkdir -p $(METAL_OWN_DIR)
	$(call metal_census_ci,$(METAL_USED),$(METAL_OWN_DIR)/census_placed.log) || { grep -E '^(FAIL|pass)' $(METAL_OWN_DIR)/census_placed.log; exit 1; }
	grep -E '^pass' $(METAL_OWN_DIR)/census_placed.log
	sed -f tests/cases/metal_used_fault.sed $(METAL_USED) > $(METAL_OWN_DIR)/used_fault.txt
	! $(call metal_census_ci,$(METAL_OWN_DIR)/used_fault.txt,$(METAL_OWN_DIR)/census_placed_fault.log)
	$(call own_expect,tests/cases/metal_used_fault.expected,$(METAL_OWN_DIR)/census_placed_fault.log)
	@echo "metal-census-placed-test: the record passes on the placed base with its connections made, and every damage of it is caught"

# the register block after the change: used spares in red, the others in
# orange, and the changed nets' wire by layer
.PHONY: metal-picture
metal-picture: $(METAL_DIR)/metal_change.png

$(METAL_DIR)/metal_change.png: $(METAL_FLOW_DIR)/vta_final.def metal/picture.py $(METAL_USED)
	$(PICTURE_PYTHON) metal/picture.py $< $(METAL_USED) $(METAL_RESULTS)/metal_change.txt $@ $(PICTURE_LEFS)

# The rebuilt release 1.4.1 views. Its manifest was not kept at its release,
# so the abstract is held to release 1.2's manifest, and the final DEF to the
# SHA-256 prefix in its run record (e931da42); make metal-handoff writes the
# manifest of the rebuilt views for later releases.
METAL_RELEASE_DEF_PREFIX := e931da42
.PHONY: metal-handoff-compare
metal-handoff-compare: metal-handoff scripts/release_start_check.py
	python3 scripts/release_start_check.py view $(ECO_RELEASE_MANIFEST) vta.lef $(METAL_DIR)/handoff/vta.lef
	sha256sum $(METAL_FLOW_DIR)/vta_final.def | tee $(METAL_DIR)/final_def.sha256
	grep -q '^$(METAL_RELEASE_DEF_PREFIX)' $(METAL_DIR)/final_def.sha256 \
	  || { echo "release 1.4.1's DEF began $(METAL_RELEASE_DEF_PREFIX)"; exit 1; }
