# Faults of release 1.4.1's saturating counters, each a change of its RTL patch.
METAL_SATURATE_RUNS = test=saturate
METAL_FAULTS ?= metal_fault_still_wraps metal_fault_tiles_saturate metal_fault_one_short metal_fault_no_clear
METAL_FAULT_DIR := $(METAL_DIR)/faults
METAL_FAULT_CASES ?= tests/cases
METAL_FAULT_PERIOD_NS ?= $(SPARE_PERIOD_NS)
METAL_FAULT_THREADS ?= 2

# the copy of one fault, in a recipe of the pattern rule below
METAL_FAULT_WORK = $(METAL_FAULT_DIR)/$*
METAL_FAULT_RTL_PATCH = $(METAL_FAULT_WORK)/patches/$(METAL_RTL_PATCHES)
METAL_FAULT_BENCH = $(MAKE) --no-print-directory BENCH_THREADS=$(METAL_FAULT_THREADS) BENCH_DIR=$(METAL_FAULT_WORK)/bench \
  BENCH_RTL="$(subst $(SPARE_DIR)/src/,$(METAL_FAULT_WORK)/src/,$(SPARE_RTL))" \
  BENCH_SOURCES="$(addprefix $(METAL_FAULT_WORK)/src/,$(BENCH_SOURCES))" \
  BENCH_MODELS="$(METAL_FAULT_WORK)/bench/fakeram7_256x32.v $(METAL_FAULT_WORK)/bench/fakeram7_256x256.v \
  $(addprefix $(METAL_FAULT_WORK)/src/,$(filter tb/%,$(BENCH_MODELS)))" \
  BENCH_PERIOD_NS=$(METAL_FAULT_PERIOD_NS)

.PHONY: metal-fault-bench

# every fault, or one by name (make metal-fault-bench METAL_FAULTS=metal_fault_still_wraps)
metal-fault-bench:
	@[ -n "$(strip $(METAL_FAULTS))" ] || { echo "metal-fault-bench: no fault named"; exit 1; }
	@missed=""; \
	for name in $(METAL_FAULTS); do \
	  $(MAKE) --no-print-directory metal-fault-case-$$name || missed="$$missed $$name"; \
	done; \
	if [ -n "$$missed" ]; then echo "metal-fault-bench: not caught:$$missed"; exit 1; fi; \
	echo "metal-fault-bench: the saturate run fails on every fault at $(METAL_FAULT_PERIOD_NS) ns: $(METAL_FAULTS)"

# A fault counts as caught only where the bench builds and a check of the
# trials at the ports fails, so that a build error, a crash or the unit checks
# alone are never taken for a catch. The run goes on past the unit checks'
# errors, which Verilator would otherwise stop at, so both are printed.
metal-fault-case-%: $(METAL_FAULT_CASES)/%.patch $(METAL_RTL_PATCHES) $(METAL_TB_PATCHES)
	rm -rf $(METAL_FAULT_WORK)
	mkdir -p $(dir $(METAL_FAULT_RTL_PATCH))
	cp $(METAL_RTL_PATCHES) $(METAL_FAULT_RTL_PATCH)
	patch --quiet -p1 -d $(METAL_FAULT_WORK)/patches < $<
	! cmp -s $(METAL_RTL_PATCHES) $(METAL_FAULT_RTL_PATCH)
	scripts/eco_sources.sh $(METAL_FAULT_WORK) $(patsubst $(METAL_RTL_PATCHES),$(METAL_FAULT_RTL_PATCH),$(METAL_PATCHES))
	$(METAL_FAULT_BENCH) bench-build > $(METAL_FAULT_WORK)/build.log 2>&1 || { tail -n 20 $(METAL_FAULT_WORK)/build.log; exit 1; }
	@if $(METAL_FAULT_BENCH) bench-run BENCH_RUNS="$(METAL_SATURATE_RUNS)" BENCH_RUN_FLAGS=+verilator+error+limit+1000 \
	  > $(METAL_FAULT_WORK)/bench.log 2>&1; then \
	  grep -E '^test=' $(METAL_FAULT_WORK)/bench.log; echo "$*: not caught, the saturate run passes"; exit 1; \
	fi; \
	grep -E '^test=' $(METAL_FAULT_WORK)/bench.log | sed 's/ *FIGURE.*//'; \
	trial=$$(grep -h -m 1 '^ERROR ' $(METAL_FAULT_WORK)/bench/logs/*.log); \
	unit=$$(grep -h -m 1 'Assertion failed' $(METAL_FAULT_WORK)/bench/logs/*.log); \
	[ -z "$$unit" ] || echo "$*: unit check: $$unit"; \
	if [ -z "$$trial" ]; then echo "$*: not caught, no check of the trials failed"; exit 1; fi; \
	echo "$*: caught: $$trial"
