# Seed regression of a configuration's copies: every bench run for many seeds
# at 1.25 and 1.066 ns, or at the configuration's own periods. Not part of CI.
REGRESS_CONFIG ?= spare
REGRESS_SEEDS ?= 100
REGRESS_FIRST_SEED ?= 1
REGRESS_THREADS ?= 8
REGRESS_DIR ?= $(BUILD)/regress
REGRESS_EXTRA_PATCHES ?=
REGRESS_TIMEOUT ?= 600

# each configuration's patches, in the order of its own sources target
REGRESS_PATCHES_spare = $(SPARE_PATCHES)
REGRESS_PATCHES_metal = $(METAL_PATCHES)
REGRESS_PATCHES_lite = $(LITE_PATCHES)
REGRESS_PATCHES_ecc = $(ECC_PATCHES)
REGRESS_PATCHES = $(REGRESS_PATCHES_$(REGRESS_CONFIG)) $(REGRESS_EXTRA_PATCHES)

# periods and runs of a configuration, where they differ from the default
REGRESS_PERIODS_lite = $(LITE_PERIOD_NS)
REGRESS_PERIODS_ecc = $(ECC_PERIOD_NS)
REGRESS_PERIODS = $(or $(REGRESS_PERIODS_$(REGRESS_CONFIG)),$(SPARE_PERIOD_NS) $(FAST_PERIOD_NS))
REGRESS_RUNS_lite = $(LITE_BENCH_RUNS)
REGRESS_RUNS_ecc = $(ECC_BENCH_RUNS)
REGRESS_RUNS = $(or $(REGRESS_RUNS_$(REGRESS_CONFIG)),$(BENCH_RUNS))

# the RTL list, the added bench files and the key banks of a configuration,
# where they differ from release 1.4's
REGRESS_RTL_ecc = $(subst $(ECC_DIR)/src/,$(SPARE_DIR)/src/,$(ECC_RTL))
REGRESS_RTL = $(or $(REGRESS_RTL_$(REGRESS_CONFIG)),$(SPARE_RTL))
REGRESS_BENCH_EXTRA_ecc = $(ECC_BENCH_EXTRA)
REGRESS_KEY_MACRO_ecc = $(ECC_KEY_MACRO)
REGRESS_KEY_MACRO = $(or $(REGRESS_KEY_MACRO_$(REGRESS_CONFIG)),fakeram7_256x32)

# The copies are made under REGRESS_DIR from the same patch list as
# build/spare/src, build/metal/src, build/lite/src or build/ecc/src, so that extra patches
# never reach the shared copies.
REGRESS_NAME ?= $(REGRESS_CONFIG)$(if $(strip $(REGRESS_EXTRA_PATCHES)),-extra)
REGRESS_WORK = $(REGRESS_DIR)/$(REGRESS_NAME)

# a bench target on copies: $(call regress_bench,TARGET,COPIES_DIR,BENCH_DIR)
regress_bench = $(MAKE) --no-print-directory $(1) BENCH_THREADS=$(REGRESS_THREADS) BENCH_DIR=$(3) \
  BENCH_RTL="$(subst $(SPARE_DIR)/src/,$(2)/src/,$(REGRESS_RTL))" \
  BENCH_SOURCES="$(addprefix $(2)/src/,$(BENCH_SOURCES) $(REGRESS_BENCH_EXTRA_$(REGRESS_CONFIG)))" \
  BENCH_MODELS="$(3)/$(REGRESS_KEY_MACRO).v $(3)/fakeram7_256x256.v $(addprefix $(2)/src/,$(filter tb/%,$(BENCH_MODELS)))"

.PHONY: regress regress-sources regress-build regress-fixed regress-check-test

regress-sources:
	@[ -n "$(strip $(REGRESS_PATCHES_$(REGRESS_CONFIG)))" ] || { echo "regress: no configuration $(REGRESS_CONFIG)"; exit 1; }
	scripts/eco_sources.sh $(REGRESS_WORK) $(REGRESS_PATCHES)

regress-build: regress-sources
	@$(foreach period,$(REGRESS_PERIODS),\
	  echo "regress: bench at $(period) ns in $(REGRESS_WORK)/bench_$(period)" && \
	  { $(call regress_bench,bench-build,$(REGRESS_WORK),$(REGRESS_WORK)/bench_$(period)) > $(REGRESS_WORK)/bench_$(period).log 2>&1 \
	    || { tail -n 40 $(REGRESS_WORK)/bench_$(period).log; false; }; } &&) true

regress: regress-build
	scripts/regress.sh $(REGRESS_WORK)/logs $(REGRESS_FIRST_SEED) $(REGRESS_SEEDS) $(REGRESS_THREADS) $(REGRESS_TIMEOUT) \
	  $(foreach period,$(REGRESS_PERIODS),$(period)=$(REGRESS_WORK)/bench_$(period)/obj/$(BENCH_TOP)) -- $(REGRESS_RUNS)

# Runs that failed on the release 1.4 copies (seeds 1 to 100), in bench-run's
# format, for the new configuration's bench at 1.25 and at 1.066 ns.
REGRESS_FIXED_RUNS = test=random,seed=57 test=random,seed=72 test=backpressure,seed=61 test=core_reset,seed=2 \
  test=core_reset,seed=6 test=core_reset,seed=10 test=core_reset,seed=11 test=core_reset,seed=12 \
  test=core_reset,seed=13 test=core_reset,seed=15 test=core_reset,seed=18 test=core_reset,seed=19 \
  test=core_reset,seed=20 test=core_reset,seed=21 test=core_reset,seed=23 test=core_reset,seed=24 \
  test=core_reset,seed=28 test=core_reset,seed=29 test=core_reset,seed=30 test=core_reset,seed=31 \
  test=core_reset,seed=32 test=core_reset,seed=35 test=core_reset,seed=36 test=core_reset,seed=37 \
  test=core_reset,seed=38 test=core_reset,seed=41 test=core_reset,seed=45 test=core_reset,seed=46 \
  test=core_reset,seed=47 test=core_reset,seed=48 test=core_reset,seed=49 test=core_reset,seed=51 \
  test=core_reset,seed=53 test=core_reset,seed=54 test=core_reset,seed=55 test=core_reset,seed=57 \
  test=core_reset,seed=58 test=core_reset,seed=59 test=core_reset,seed=62 test=core_reset,seed=64 \
  test=core_reset,seed=66 test=core_reset,seed=68 test=core_reset,seed=70 test=core_reset,seed=71 \
  test=core_reset,seed=74 test=core_reset,seed=75 test=core_reset,seed=76 test=core_reset,seed=80 \
  test=core_reset,seed=86 test=core_reset,seed=89 test=core_reset,seed=91 test=core_reset,seed=92 \
  test=core_reset,seed=97 test=core_reset,seed=98 test=pclk_reset,seed=5 test=pclk_reset,seed=6 \
  test=pclk_reset,seed=7 test=pclk_reset,seed=8 test=pclk_reset,seed=12 test=pclk_reset,seed=22 \
  test=pclk_reset,seed=28 test=pclk_reset,seed=43 test=pclk_reset,seed=47 test=pclk_reset,seed=53 \
  test=pclk_reset,seed=58 test=pclk_reset,seed=62 test=pclk_reset,seed=68 test=pclk_reset,seed=83 \
  test=pclk_reset,seed=86 test=pclk_reset,seed=89 test=pclk_reset,seed=96 test=pclk_reset,seed=97

REGRESS_FIXED_RUNS_FAST = test=random,seed=72 test=backpressure,seed=61 test=core_reset,seed=2 test=core_reset,seed=6 \
  test=core_reset,seed=10 test=core_reset,seed=11 test=core_reset,seed=12 test=core_reset,seed=13 \
  test=core_reset,seed=15 test=core_reset,seed=18 test=core_reset,seed=19 test=core_reset,seed=20 \
  test=core_reset,seed=21 test=core_reset,seed=23 test=core_reset,seed=24 test=core_reset,seed=28 \
  test=core_reset,seed=29 test=core_reset,seed=30 test=core_reset,seed=31 test=core_reset,seed=32 \
  test=core_reset,seed=35 test=core_reset,seed=36 test=core_reset,seed=37 test=core_reset,seed=38 \
  test=core_reset,seed=41 test=core_reset,seed=45 test=core_reset,seed=46 test=core_reset,seed=47 \
  test=core_reset,seed=48 test=core_reset,seed=49 test=core_reset,seed=51 test=core_reset,seed=53 \
  test=core_reset,seed=54 test=core_reset,seed=55 test=core_reset,seed=57 test=core_reset,seed=58 \
  test=core_reset,seed=59 test=core_reset,seed=62 test=core_reset,seed=64 test=core_reset,seed=66 \
  test=core_reset,seed=68 test=core_reset,seed=70 test=core_reset,seed=71 test=core_reset,seed=74 \
  test=core_reset,seed=75 test=core_reset,seed=76 test=core_reset,seed=80 test=core_reset,seed=86 \
  test=core_reset,seed=89 test=core_reset,seed=91 test=core_reset,seed=92 test=core_reset,seed=97 \
  test=core_reset,seed=98 test=pclk_reset,seed=6 test=pclk_reset,seed=7 test=pclk_reset,seed=8 \
  test=pclk_reset,seed=12 test=pclk_reset,seed=22 test=pclk_reset,seed=28 test=pclk_reset,seed=43 \
  test=pclk_reset,seed=47 test=pclk_reset,seed=53 test=pclk_reset,seed=58 test=pclk_reset,seed=62 \
  test=pclk_reset,seed=68 test=pclk_reset,seed=86 test=pclk_reset,seed=89 test=pclk_reset,seed=96 \
  test=pclk_reset,seed=97

# the fixed runs through bench-run, one period after the other
regress-fixed: regress-build
	$(call regress_bench,bench-run,$(REGRESS_WORK),$(REGRESS_WORK)/bench_$(SPARE_PERIOD_NS)) \
	  BENCH_RUNS="$(REGRESS_FIXED_RUNS)" BENCH_PERIOD_NS=$(SPARE_PERIOD_NS)
	$(call regress_bench,bench-run,$(REGRESS_WORK),$(REGRESS_WORK)/bench_$(FAST_PERIOD_NS)) \
	  BENCH_RUNS="$(REGRESS_FIXED_RUNS_FAST)" BENCH_PERIOD_NS=$(FAST_PERIOD_NS)

# The merge check with the testbench patch must still fail where its premise
# breaks: without the init sweep the restarted tile of the core_reset run
# merges into a slot of the lost tile before its unit has written.
REGRESS_CHECK_FAULT := tests/cases/regress_fault_no_sweep.patch
REGRESS_CHECK_DIR = $(REGRESS_DIR)/check_fault
regress-check-test:
	scripts/eco_sources.sh $(REGRESS_CHECK_DIR) $(REGRESS_PATCHES_$(REGRESS_CONFIG)) metal/regress_tb.patch $(REGRESS_CHECK_FAULT)
	grep -q 'op_valid && op_merge |-> written || write_due' $(REGRESS_CHECK_DIR)/src/tb/vta_unit_checks.sv
	$(call regress_bench,bench-build,$(REGRESS_CHECK_DIR),$(REGRESS_CHECK_DIR)/bench) > $(REGRESS_CHECK_DIR)/bench.log 2>&1 \
	  || { tail -n 40 $(REGRESS_CHECK_DIR)/bench.log; exit 1; }
	for period in $(REGRESS_PERIODS); do \
	  log=$(REGRESS_CHECK_DIR)/core_reset_$$period.log; \
	  if timeout $(REGRESS_TIMEOUT) $(REGRESS_CHECK_DIR)/bench/obj/$(BENCH_TOP) +test=core_reset +period_ns=$$period > $$log 2>&1; then \
	    echo "regress-check-test: the core_reset run passed the fault at $$period ns"; exit 1; \
	  fi; \
	  grep -m 1 'a_merge_after_write' $$log || { echo "regress-check-test: a_merge_after_write passed the fault at $$period ns"; exit 1; }; \
	done
	@echo "regress-check-test: the merge check fails on the fault at $(SPARE_PERIOD_NS) and $(FAST_PERIOD_NS) ns"
