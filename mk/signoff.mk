OWN_DIR := $(BUILD)/own
OWN_THREADS ?= 4
export OWN_THREADS

# the checks read the final layout, or with OWN_STAGE=placed the placed one
OWN_STAGE ?= final
OWN_DEF := $(FLOW_DIR)/vta_$(OWN_STAGE).def
OWN_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
OWN_TOOL = $(OPENROAD_EXE) -no_splash -exit
OWN_QUIET = grep -Ev '^(\[(INFO|WARNING) |read |wrote |generated-by)'

# each line of an expected file must match a line of the log: $(call own_expect,EXPECTED,LOG)
own_expect = while read -r expected; do \
  grep -Eq "$$expected" $(2) || { echo "not reported: $$expected"; exit 1; }; \
  done < $(1)

.PHONY: reset-check reset-check-test

# reset: four-state run of the RTL from X
reset-check: $(BENCH_MODELS) $(OWN_RTL) scripts/reset_sim_tb.sv
	@tools/reset_sim.sh $(OWN_DIR)/reset $(BENCH_MODELS) $(OWN_RTL)

# a copy of the RTL whose drain output valid register has no reset must fail
reset-check-test: $(BENCH_MODELS) $(OWN_RTL) scripts/reset_sim_tb.sv tests/cases/reset_fault.sed
	rm -rf $(OWN_DIR)/reset_fault
	mkdir -p $(OWN_DIR)/reset_fault/rtl
	cp $(OWN_RTL) $(OWN_DIR)/reset_fault/rtl/
	sed -f tests/cases/reset_fault.sed rtl/vta_drain.sv > $(OWN_DIR)/reset_fault/rtl/vta_drain.sv
	! cmp -s rtl/vta_drain.sv $(OWN_DIR)/reset_fault/rtl/vta_drain.sv
	! tools/reset_sim.sh $(OWN_DIR)/reset_fault $(BENCH_MODELS) $(addprefix $(OWN_DIR)/reset_fault/,$(OWN_RTL)) \
	  > $(OWN_DIR)/reset_fault.log 2>&1
	cat $(OWN_DIR)/reset_fault.log
	$(call own_expect,tests/cases/reset_fault.expected,$(OWN_DIR)/reset_fault.log)
	@echo "reset-check-test: the register without reset is caught"
