# Release 1.3, the 937.5 MHz grade of release 1.2 in its footprint. Its
# sources are release 1.2's patched copies, and the shared synthesis, flow,
# checks and hand-off run on them with the grade's period and build folder.
FAST_DIR := $(BUILD)/fast
FAST_PERIOD_PS := 1066
FAST_PERIOD_NS := 1.066
FAST_CLOCK_MHZ := 937.5
FAST_PATCHES = $(ECO_PATCHES)
FAST_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' | \
  sed 's|[^ ]*|$(FAST_DIR)/src/&|g')
FAST_BENCH_SOURCES = $(addprefix $(FAST_DIR)/src/,$(BENCH_SOURCES))
FAST_BENCH_MODELS = $(addprefix $(FAST_DIR)/src/,$(filter tb/%,$(BENCH_MODELS))) \
  $(FAST_DIR)/bench/fakeram7_256x32.v $(FAST_DIR)/bench/fakeram7_256x256.v
FAST_FLOW_DIR := $(FAST_DIR)/flow
FAST_OWN_DIR := $(FAST_DIR)/own

# the shared targets run for the grade with these settings; the decap cells
# follow the grade's clock, and the cell count its own limit
FAST_SETTINGS = VTA_CORE_PERIOD=$(FAST_PERIOD_PS) DECAP_CLOCK_MHZ=$(FAST_CLOCK_MHZ) CHECK_CELL_LIMIT=52000 \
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
