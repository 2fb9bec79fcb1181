# the testbench runs of mk/bench.mk in poppy, four-state from X, or from a random
# two-state start of the design with SIM_START=random:N
SIM_DIR := $(BENCH_DIR)/poppy
SIM_THREADS ?= 4
SIM_START ?=
SIM_START_OPTIONS := $(if $(SIM_START),--two-state=$(SIM_START) --two-state-module vta)
SIM_FILES := $(BENCH_MODELS) $(filter %_pkg.sv,$(BENCH_SOURCES)) $(BENCH_RTL) $(filter-out %_pkg.sv,$(BENCH_SOURCES))

.PHONY: sim

# a run passes when poppy exits 0, reports no error and the last own line is BENCH PASS
sim: $(SIM_FILES)
	mkdir -p $(SIM_DIR)
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  args="+$$(echo $$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD_NS)"; \
	  log=$(SIM_DIR)/$$run$(if $(SIM_START),.$(SIM_START)).log; \
	  poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --cache $(SIM_DIR)/cache \
	    --timescale 1ns/1ps --top $(BENCH_TOP) $(SIM_START_OPTIONS) $(SIM_FILES) $$args > $$log 2>&1; rc=$$?; \
	  last=$$(grep -v -e '^- ' -e '^$$' -e '^FIGURE ' $$log | tail -n 1); \
	  if [ $$rc -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '^ERROR' $$log; then \
	    passed=$$((passed + 1)); verdict=pass; \
	  else \
	    failed=$$((failed + 1)); verdict=FAIL; \
	  fi; \
	  printf '%-28s %-4s %s\n' "$$run" "$$verdict" "$$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
