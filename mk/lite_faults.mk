# Faults of the derivative vta-lite, each a change of its RTL patch, and the
# faults of its occupancy check.
LITE_FAULTS ?= lite_fault_full_late lite_fault_voxel_stall
LITE_FAULT_DIR = $(LITE_DIR)/faults
LITE_FAULT_CASES ?= tests/cases
LITE_FAULT_THREADS ?= 2

# the run that must fail on each fault, and the start of the error line of
# the bench that it must print
LITE_FAULT_RUN_lite_fault_full_late := test=empty
LITE_FAULT_ERROR_lite_fault_full_late := ERROR tile
LITE_FAULT_RUN_lite_fault_voxel_stall := test=workload
LITE_FAULT_ERROR_lite_fault_voxel_stall := ERROR standard tile took

# a bench target on copies: $(call lite_copy_bench,COPIES_DIR)
lite_copy_bench = $(MAKE) --no-print-directory BENCH_THREADS=$(LITE_FAULT_THREADS) BENCH_DIR=$(1)/bench \
  BENCH_RTL="$(subst $(SPARE_DIR)/src/,$(1)/src/,$(SPARE_RTL))" \
  BENCH_SOURCES="$(addprefix $(1)/src/,$(BENCH_SOURCES))" \
  BENCH_MODELS="$(1)/bench/fakeram7_256x32.v $(1)/bench/fakeram7_256x256.v \
  $(addprefix $(1)/src/,$(filter tb/%,$(BENCH_MODELS)))" \
  BENCH_PERIOD_NS=$(LITE_PERIOD_NS)

# the copy of one fault, in a recipe of the pattern rule below
LITE_FAULT_WORK = $(LITE_FAULT_DIR)/$*
LITE_FAULT_RTL_PATCH = $(LITE_FAULT_WORK)/patches/$(LITE_RTL_PATCHES)

.PHONY: lite-fault-bench lite-fop-check-test

# every fault, or one by name (make lite-fault-bench LITE_FAULTS=lite_fault_full_late)
lite-fault-bench:
	@[ -n "$(strip $(LITE_FAULTS))" ] || { echo "lite-fault-bench: no fault named"; exit 1; }
	@missed=""; \
	for name in $(LITE_FAULTS); do \
	  $(MAKE) --no-print-directory lite-fault-case-$$name || missed="$$missed $$name"; \
	done; \
	if [ -n "$$missed" ]; then echo "lite-fault-bench: not caught:$$missed"; exit 1; fi; \
	echo "lite-fault-bench: every fault caught at $(LITE_PERIOD_NS) ns: $(LITE_FAULTS)"

# A fault counts as caught only where the bench builds, its run fails and the
# bench itself prints the expected error, so that a build error, a crash or an
# assertion alone is never taken for a catch. The run goes on past the
# assertions, which Verilator would otherwise stop at, so both are printed.
lite-fault-case-%: $(LITE_FAULT_CASES)/%.patch $(LITE_RTL_PATCHES) $(wildcard $(LITE_TB_PATCHES))
	@[ -n "$(LITE_FAULT_RUN_$*)" ] && [ -n "$(LITE_FAULT_ERROR_$*)" ] || { echo "$*: no run or error named for the fault"; exit 1; }
	rm -rf $(LITE_FAULT_WORK)
	mkdir -p $(dir $(LITE_FAULT_RTL_PATCH))
	cp $(LITE_RTL_PATCHES) $(LITE_FAULT_RTL_PATCH)
	patch --quiet -p1 -d $(LITE_FAULT_WORK)/patches < $<
	! cmp -s $(LITE_RTL_PATCHES) $(LITE_FAULT_RTL_PATCH)
	scripts/eco_sources.sh $(LITE_FAULT_WORK) $(patsubst $(LITE_RTL_PATCHES),$(LITE_FAULT_RTL_PATCH),$(LITE_PATCHES))
	$(call lite_copy_bench,$(LITE_FAULT_WORK)) bench-build > $(LITE_FAULT_WORK)/build.log 2>&1 \
	  || { tail -n 20 $(LITE_FAULT_WORK)/build.log; exit 1; }
	@if $(call lite_copy_bench,$(LITE_FAULT_WORK)) bench-run BENCH_RUNS="$(LITE_FAULT_RUN_$*)" \
	  BENCH_RUN_FLAGS=+verilator+error+limit+1000 > $(LITE_FAULT_WORK)/bench.log 2>&1; then \
	  grep -E '^test=' $(LITE_FAULT_WORK)/bench.log; echo "$*: not caught, the $(LITE_FAULT_RUN_$*) run passes"; exit 1; \
	fi; \
	grep -E '^test=' $(LITE_FAULT_WORK)/bench.log | sed 's/ *FIGURE.*//'; \
	log=$(LITE_FAULT_WORK)/bench/logs/$(LITE_FAULT_RUN_$*).log; \
	[ -s $$log ] || { echo "$*: no log of the $(LITE_FAULT_RUN_$*) run"; exit 1; }; \
	error=$$(grep -m 1 '^$(LITE_FAULT_ERROR_$*)' $$log); \
	assertion=$$(grep -m 1 'Assertion failed' $$log); \
	[ -z "$$assertion" ] || echo "$*: assertion: $$assertion"; \
	if [ -z "$$error" ]; then \
	  echo "$*: not caught, the $(LITE_FAULT_RUN_$*) run fails without '$(LITE_FAULT_ERROR_$*)'"; \
	  grep -m 1 '^ERROR' $$log; exit 1; \
	fi; \
	echo "$*: caught by the $(LITE_FAULT_RUN_$*) run: $$error"

# The occupancy check of the feature operation queue must fail the
# collisions run where the queue never reaches what it asks for, and its
# bound where the queue goes past it.
LITE_FOP_FAULTS := lite_fop_occupancy_fault lite_fop_bound_fault
LITE_FOP_MESSAGE_lite_fop_occupancy_fault := u_fop never held
LITE_FOP_MESSAGE_lite_fop_bound_fault := u_fop holds
LITE_FOP_WORK = $(LITE_DIR)/fop_check/$*

lite-fop-check-test:
	@missed=""; \
	for name in $(LITE_FOP_FAULTS); do \
	  $(MAKE) --no-print-directory lite-fop-check-case-$$name || missed="$$missed $$name"; \
	done; \
	if [ -n "$$missed" ]; then echo "lite-fop-check-test: not caught:$$missed"; exit 1; fi; \
	echo "lite-fop-check-test: the collisions run fails on each fault of the occupancy check: $(LITE_FOP_FAULTS)"

lite-fop-check-case-%: $(LITE_FAULT_CASES)/%.patch $(wildcard $(LITE_TB_PATCHES))
	@[ -n "$(LITE_FOP_MESSAGE_$*)" ] || { echo "$*: no message named for the fault"; exit 1; }
	@[ -f "$(LITE_TB_PATCHES)" ] || { echo "$*: no $(LITE_TB_PATCHES)"; exit 1; }
	rm -rf $(LITE_FOP_WORK)
	scripts/eco_sources.sh $(LITE_FOP_WORK) $(LITE_PATCHES) $<
	$(call lite_copy_bench,$(LITE_FOP_WORK)) bench-build > $(LITE_FOP_WORK)/build.log 2>&1 \
	  || { tail -n 20 $(LITE_FOP_WORK)/build.log; exit 1; }
	@if $(call lite_copy_bench,$(LITE_FOP_WORK)) bench-run BENCH_RUNS=test=collisions > $(LITE_FOP_WORK)/bench.log 2>&1; then \
	  grep -E '^test=' $(LITE_FOP_WORK)/bench.log; echo "$*: the collisions run passes"; exit 1; \
	fi; \
	echo "$$(grep -E '^test=' $(LITE_FOP_WORK)/bench.log | sed 's/ *FIGURE.*//')  $$(grep -h '^FIGURE fop' $(LITE_FOP_WORK)/bench/logs/test=collisions.log | tr '\n' ' ')"; \
	message=$$(grep -m 1 'Assertion failed.*$(LITE_FOP_MESSAGE_$*)' $(LITE_FOP_WORK)/bench/logs/test=collisions.log); \
	if [ -z "$$message" ]; then echo "$*: the collisions run fails without '$(LITE_FOP_MESSAGE_$*)'"; exit 1; fi; \
	echo "$*: $$message"
