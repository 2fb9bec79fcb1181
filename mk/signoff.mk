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

.PHONY: scan-check scan-check-test

# scan shift: chains traced in the layout for their length and polarity, its netlist written and shifted
# in the simulator; a test case may edit the layout after the trace: $(call scan_check,DIR,EDIT)
SCAN_MODELS = $(OWN_DIR)/cells.v $(FLOW_HOME)/platforms/asap7/verilog/$(KEY_MACRO).v \
  $(FLOW_HOME)/platforms/asap7/verilog/fakeram7_256x256.v
scan_check = { rm -rf $(1); mkdir -p $(1); \
  SCAN_DEF=$(abspath $(OWN_DEF)) SCAN_NETLIST=$(abspath $(1))/vta_scan.v SCAN_TABLE=$(abspath $(1))/chains.svh $(2) \
    $(OWN_TOOL) scripts/scan_chains.tcl > $(1)/trace.log 2>&1; trace=$$?; \
  $(OWN_QUIET) $(1)/trace.log; \
  test -s $(1)/chains.svh && test -s $(1)/vta_scan.v && tools/scan_sim.sh $(1) $(SCAN_MODELS) $(1)/vta_scan.v; simulation=$$?; \
  [ $$trace -eq 0 ] && [ $$simulation -eq 0 ]; }

$(OWN_DIR)/cells.v: scripts/cell_models.tcl
	mkdir -p $(@D)
	CELL_MODELS=$(abspath $@) TMPDIR=/tmp yosys -q -c scripts/cell_models.tcl > $(OWN_DIR)/cells.log 2>&1 \
	  || { tail -n 20 $(OWN_DIR)/cells.log; exit 1; }
	tail -n 1 $(OWN_DIR)/cells.log

scan-check: $(OWN_DEF) $(OWN_DIR)/cells.v scripts/scan_chains.tcl scripts/scan_trace.tcl scripts/scan_shift_tb.sv
	@$(call scan_check,$(OWN_DIR)/scan,)

# a netlist with chain 7 cut must fail, with a good trace
scan-check-test: $(OWN_DEF) $(OWN_DIR)/cells.v tests/cases/scan_cut.tcl
	! $(call scan_check,$(OWN_DIR)/scan_cut,SCAN_EDIT=$(CURDIR)/tests/cases/scan_cut.tcl) > $(OWN_DIR)/scan_cut.log 2>&1
	grep -E '^(test case|FAIL|[0-9]+ passed)' $(OWN_DIR)/scan_cut.log
	$(call own_expect,tests/cases/scan_cut.expected,$(OWN_DIR)/scan_cut.log)
	@echo "scan-check-test: the cut chain is caught"

.PHONY: clock-layers clock-layers-test

# clock wiring by layer, trunk and leaf nets, from the routed layout
clock_layers = CLOCK_DEF=$(abspath $(1)) CLOCK_REPORT=$(abspath $(2)) $(3) $(OWN_TOOL) scripts/clock_layers.tcl

clock-layers: $(OWN_DEF) scripts/clock_layers.tcl
	mkdir -p $(OWN_DIR)
	$(call clock_layers,$(OWN_DEF),$(OWN_DIR)/clock_layers.rpt,) > $(OWN_DIR)/clock_layers.log 2>&1; \
	  status=$$?; echo "net by net in $(OWN_DIR)/clock_layers.rpt"; $(OWN_QUIET) $(OWN_DIR)/clock_layers.log | tail -n 40; \
	  exit $$status

# the hand-written routed case must pass, and its copy with a trunk on M4 must fail
clock-layers-test: scripts/clock_layers.tcl tests/cases/clock_layers_good.def tests/cases/clock_layers_fault.def
	mkdir -p $(OWN_DIR)/clock_layers_case
	$(call clock_layers,tests/cases/clock_layers_good.def,$(OWN_DIR)/clock_layers_case/good.rpt,CLOCK_PORTS=clk) \
	  > $(OWN_DIR)/clock_layers_case/good.log 2>&1 || { cat $(OWN_DIR)/clock_layers_case/good.log; exit 1; }
	! $(call clock_layers,tests/cases/clock_layers_fault.def,$(OWN_DIR)/clock_layers_case/fault.rpt,CLOCK_PORTS=clk) \
	  > $(OWN_DIR)/clock_layers_case/fault.log 2>&1
	$(OWN_QUIET) $(OWN_DIR)/clock_layers_case/fault.log
	$(call own_expect,tests/cases/clock_layers_fault.expected,$(OWN_DIR)/clock_layers_case/fault.log)
	@echo "clock-layers-test: the good case passes and the trunk on M4 is caught"

.PHONY: final-check final-check-test

# final layout: the floorplan targets again (outline, utilization, pin sides and the rest), and the SLVT share
final_cells = CHECK_DEF=$(abspath $(OWN_DEF)) $(1) $(OWN_TOOL) scripts/check_cells.tcl

final-check: $(OWN_DEF) scripts/check_cells.tcl scripts/check_floorplan.tcl
	mkdir -p $(OWN_DIR)
	CHECK_DEF=$(abspath $(OWN_DEF)) CHECK_CONFIG=$(CURDIR)/flow/config.mk $(OWN_TOOL) scripts/check_floorplan.tcl \
	  > $(OWN_DIR)/final_floorplan.log 2>&1; floorplan=$$?; \
	  $(final_cells) > $(OWN_DIR)/final_cells.log 2>&1; cells=$$?; \
	  $(OWN_QUIET) $(OWN_DIR)/final_floorplan.log; $(OWN_QUIET) $(OWN_DIR)/final_cells.log; \
	  [ $$floorplan -eq 0 ] && [ $$cells -eq 0 ]

# a third of the RVT cells turned SLVT, and 48,001 buffers added, must fail
final-check-test: $(OWN_DEF) scripts/check_cells.tcl tests/cases/cells_fault.tcl
	mkdir -p $(OWN_DIR)
	! $(call final_cells,CHECK_EDIT=$(CURDIR)/tests/cases/cells_fault.tcl) > $(OWN_DIR)/cells_fault.log 2>&1
	$(OWN_QUIET) $(OWN_DIR)/cells_fault.log
	$(call own_expect,tests/cases/cells_fault.expected,$(OWN_DIR)/cells_fault.log)
	@echo "final-check-test: the SLVT share and the cell count are caught"

.PHONY: signoff signoff-run own-checks own-checks-test

# the whole sign-off of release 1.1, of the release 1.6 derivative, of the
# release 1.2 ECO on its layout, of the release 1.3 grade, of the release 1.4
# base, of its release 1.4.1 change and of the release 1.5 derivative: every
# stage rebuilt to GDS, each sign-off run, then the own checks and their faults
signoff: $(BUILD)/synth/vta.v $(FLOW_DIR)/vta_final.def $(FLOW_DIR)/vta_final.gds
	MAKE="$(MAKE)" scripts/run_checks.sh $(OWN_DIR)/logs OWN_STAGE=final signoff-run bench \
	  scan-check reset-check clock-layers final-check \
	  scan-check-test reset-check-test clock-layers-test final-check-test; release=$$?; \
	  $(MAKE) --no-print-directory ecc-signoff ECC_SIGNOFF_ARGS="$(SIGNOFF_ARGS)"; ecc=$$?; \
	  $(MAKE) --no-print-directory eco-signoff ECO_SIGNOFF_ARGS="$(SIGNOFF_ARGS)"; eco=$$?; \
	  $(MAKE) --no-print-directory fast-signoff FAST_SIGNOFF_ARGS="$(SIGNOFF_ARGS)"; fast=$$?; \
	  $(MAKE) --no-print-directory spare-signoff SPARE_SIGNOFF_ARGS="$(SIGNOFF_ARGS)"; spare=$$?; \
	  $(MAKE) --no-print-directory metal-signoff METAL_SIGNOFF_ARGS="$(SIGNOFF_ARGS)"; metal=$$?; \
	  $(MAKE) --no-print-directory lite-signoff LITE_SIGNOFF_ARGS="$(SIGNOFF_ARGS)"; lite=$$?; \
	  MAKE="$(MAKE)" scripts/run_checks.sh $(BUILD)/compare/logs eco-handoff-compare fast-handoff-compare \
	    spare-handoff-compare metal-handoff-compare lite-handoff-compare lite-pin-order lite-pin-order-test \
	    ecc-handoff-check ecc-pin-order ecc-pin-order-test; compare=$$?; \
	  MAKE="$(MAKE)" scripts/run_checks.sh $(BUILD)/released/logs $(RELEASED_FLOW_CHECKS); released=$$?; \
	  [ $$release -eq 0 ] && [ $$eco -eq 0 ] && [ $$fast -eq 0 ] && [ $$spare -eq 0 ] && [ $$metal -eq 0 ] && \
	  [ $$lite -eq 0 ] && [ $$ecc -eq 0 ] && [ $$compare -eq 0 ] && [ $$released -eq 0 ]

# CI's flow steps of releases 1.3 to 1.5, whose sources are unchanged since
# their release, run here to leave CI's time to the newest derivative
RELEASED_FLOW_CHECKS = fast-place fast-equivalence fast-early fast-floorplan-check fast-scan-check-placed \
  spare-place spare-equivalence spare-early spare-floorplan-check spare-scan-check-placed spare-census-placed \
  spare-census-test-placed metal-census-placed-test lite-place lite-equivalence lite-early lite-floorplan-check \
  lite-scan-check-placed lite-census-placed

# passes only on SIGNOFF PASS; OPEN means misses that are listed as pending
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv
SIGNOFF_ARGS ?=
signoff-run:
	mkdir -p $(OWN_DIR)
	signoff run signoff/vta.toml -j $(OWN_THREADS) $(SIGNOFF_ARGS) > $(OWN_DIR)/signoff.log 2>&1; \
	  status=$$?; grep -E '^([A-Z/]+  [a-z]|figures:)' $(OWN_DIR)/signoff.log; \
	  verdict=$$(grep '^SIGNOFF ' $(OWN_DIR)/signoff.log | tail -n 1); echo "$${verdict:-no verdict in $(OWN_DIR)/signoff.log}"; \
	  [ $$status -eq 0 ] && [[ "$$verdict" == "SIGNOFF PASS"* ]]

own-checks:
	MAKE="$(MAKE)" scripts/run_checks.sh $(OWN_DIR)/logs bench scan-check reset-check clock-layers final-check

own-checks-test:
	MAKE="$(MAKE)" scripts/run_checks.sh $(OWN_DIR)/logs scan-check-test reset-check-test clock-layers-test final-check-test

# an early sign-off run on a placed layout passes unless its verdict is FAIL
# or ERROR: $(call early_run,CONFIG,DEF,NAME)
early_run = mkdir -p $(BUILD)/released && signoff run $(1) -j $(OWN_THREADS) --early $(2) --out $(BUILD)/signoff/$(3) \
  > $(BUILD)/released/$(3).log 2>&1; status=$$?; tail -n 20 $(BUILD)/released/$(3).log; \
  [ $$status -eq 0 ] && tail -n 1 $(BUILD)/released/$(3).log | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'

.PHONY: fast-early fast-scan-check-placed spare-early spare-scan-check-placed spare-census-placed spare-census-test-placed
fast-early: fast-place
	$(call early_run,signoff/vta_fast.toml,$(FAST_FLOW_DIR)/vta_placed.def,fast_early)

fast-scan-check-placed: fast-synth
	$(FAST_MAKE) scan-check OWN_STAGE=placed

spare-early: spare-place
	$(call early_run,signoff/vta_spare.toml,$(SPARE_FLOW_DIR)/vta_placed.def,spare_early)

spare-scan-check-placed: spare-synth
	$(SPARE_MAKE) scan-check OWN_STAGE=placed

spare-census-placed:
	$(MAKE) --no-print-directory spare-census SPARE_PLACED_STAGE=placed

spare-census-test-placed:
	$(MAKE) --no-print-directory spare-census-test SPARE_PLACED_STAGE=placed

.PHONY: lite-scan-check-placed lite-census-placed
lite-scan-check-placed: lite-synth
	$(LITE_MAKE) scan-check OWN_STAGE=placed

lite-census-placed:
	$(MAKE) --no-print-directory lite-census LITE_PLACED_STAGE=placed
