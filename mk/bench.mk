# top-level testbench in Verilator
BENCH_DIR := $(BUILD)/bench
BENCH_TOP := vta_tb
BENCH_THREADS ?= 4
BENCH_PERIOD_NS ?= 1.25
# the unit checks reach inside the design, which the sign-off bench may not,
# so they are built here and not listed with the bench in design.json
BENCH_SOURCES := tb/vta_tb_pkg.sv tb/vta_tb.sv tb/vta_unit_checks.sv
BENCH_MODELS := tb/models/icg_model.sv tb/models/inv_model.sv tb/models/ao22_model.sv $(BENCH_DIR)/fakeram7_256x32.v $(BENCH_DIR)/fakeram7_256x256.v
BENCH_RTL ?= $(filter %_pkg.sv,$(wildcard rtl/*.sv)) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))
BENCH_RUNS ?= test=workload test=random test=collisions test=overflow test=ages test=range test=empty \
  test=backpressure test=pose_per_tile test=core_reset test=pclk_reset test=random,seed=2
BENCH_KIT_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog
BENCH_BINARY := $(BENCH_DIR)/obj/$(BENCH_TOP)

# e.g. a random start: BENCH_DIR=build/bench/random BENCH_VERILATOR_FLAGS='--x-initial unique'
# BENCH_RUN_FLAGS='+verilator+rand+reset+2 +verilator+seed+5'
BENCH_VERILATOR_FLAGS ?=
BENCH_RUN_FLAGS ?=

.PHONY: bench bench-build bench-run

bench: bench-run

bench-build: $(BENCH_BINARY)

# the kit model ORs each write into the old word, so the copy writes the new word alone
$(BENCH_DIR)/fakeram7_%.v: $(BENCH_KIT_VERILOG)/fakeram7_%.v
	mkdir -p $(BENCH_DIR)
	sed 's/(wd_in) | (mem\[addr_in\])/(wd_in)/' $< > $@.tmp
	grep -q 'mem\[addr_in\] <= (wd_in);' $@.tmp
	mv $@.tmp $@

$(BENCH_BINARY): $(BENCH_SOURCES) $(BENCH_MODELS) $(BENCH_RTL)
	mkdir -p $(BENCH_DIR)/obj
	verilator --binary --timing -j $(BENCH_THREADS) --top-module $(BENCH_TOP) --timescale 1ns/1ps $(BENCH_VERILATOR_FLAGS) \
	  -Wno-fatal -Wno-lint -Wno-style -Mdir $(BENCH_DIR)/obj -o $(BENCH_TOP) \
	  $(BENCH_MODELS) $(filter %_pkg.sv,$(BENCH_SOURCES)) $(BENCH_RTL) $(filter-out %_pkg.sv,$(BENCH_SOURCES)) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -n 40 $(BENCH_DIR)/build.log; exit 1; }

# a run passes when it exits 0, prints no error and its last own line is BENCH PASS;
# the unit checks print their figures after it, at the end of the run
# A run named in BENCH_MISSES is a miss that signoff/pending lists: it must
# fail, and the target fails once it passes, so that the row is removed.
BENCH_MISSES ?=
bench-run: $(BENCH_BINARY)
	mkdir -p $(BENCH_DIR)/logs
	@passed=0; failed=0; missed=0; start=$$(date +%s.%N); \
	for miss in $(BENCH_MISSES); do \
	  [[ " $(BENCH_RUNS) " == *" $$miss "* ]] || { echo "listed miss $$miss is not a run of this bench"; exit 1; }; \
	done; \
	for run in $(BENCH_RUNS); do \
	  args="+$$(echo $$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD_NS)"; \
	  log=$(BENCH_DIR)/logs/$$run.log; \
	  t0=$$(date +%s.%N); \
	  $(BENCH_BINARY) $$args $(BENCH_RUN_FLAGS) > $$log 2>&1; rc=$$?; \
	  t1=$$(date +%s.%N); \
	  last=$$(grep -v -e '^- ' -e '^FIGURE ' $$log | tail -n 1); \
	  if [ $$rc -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '^%Error' -e 'Assertion failed' $$log; then \
	    verdict=pass; \
	  else \
	    verdict=FAIL; \
	  fi; \
	  if [[ " $(BENCH_MISSES) " == *" $$run "* ]]; then \
	    [ $$verdict = FAIL ] && verdict=miss || verdict=PASS-listed-miss; \
	  fi; \
	  case $$verdict in pass) passed=$$((passed + 1));; miss) missed=$$((missed + 1));; *) failed=$$((failed + 1));; esac; \
	  printf '%-28s %-4s %6.2f s  %s\n' "$$run" "$$verdict" "$$(echo "$$t1 - $$t0" | bc)" "$$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
	done; \
	printf 'all runs %.2f s\n' "$$(echo "$$(date +%s.%N) - $$start" | bc)"; \
	echo "$$passed passed, $$failed failed$$([ $$missed -eq 0 ] || echo ", $$missed listed misses failed as listed")"; \
	[ $$failed -eq 0 ]
