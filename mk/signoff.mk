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

.PHONY: signoff signoff-run vta-signoff own-checks own-checks-test

# The whole sign-off: release 1.1, the release 1.2 ECO on its layout, and
# release 1.7 of the 937.5 MHz grade, the 800 MHz grade, vta-lite and
# vta-ecc. The base's and the ECO's layouts, which the others read, are built
# first. The parts then run side by side, SIGNOFF_JOBS at a time. Each part
# is signed off with its own checks and view comparisons, and its heavy files
# are then removed; the folders that several parts read go last. Release
# 1.4.1's metal-only change and release 1.6's rebuild run at commit 9529671.
SIGNOFF_PARTS = vta eco fast spare lite ecc
SIGNOFF_JOBS ?= 3
DISK_DIR := $(BUILD)/disk

signoff: signoff-disk-check
	mkdir -p $(DISK_DIR) $(BUILD)/released
	rm -f $(DISK_DIR)/done $(DISK_DIR)/clean.log
	start=$$(date +%s); \
	  scripts/disk_watch.sh $(BUILD) $(DISK_DIR)/samples.txt $(DISK_DIR)/done $(DISK_INTERVAL_S) $$$$ & \
	  $(MAKE) --no-print-directory $(FLOW_DIR)/vta_final.def $(FLOW_DIR)/vta_final.gds eco-layout $(BENCH_SHARED_MODELS); \
	  layouts=$$?; \
	  parts=1; \
	  [ $$layouts -ne 0 ] || { $(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) release-parts \
	    ECC_PIN_REFERENCE=$(abspath $(FAST_PIN_TABLE)) LITE_PIN_REFERENCE=$(abspath $(FAST_PIN_TABLE)); parts=$$?; }; \
	  touch $(DISK_DIR)/done; wait; \
	  python3 scripts/disk_peaks.py peaks $(DISK_DIR)/samples.txt --wall $$(($$(date +%s) - start)) > $(DISK_DIR)/peaks.txt; \
	  peaks=$$?; cat $(DISK_DIR)/peaks.txt; \
	  for part in $(SIGNOFF_PARTS); do \
	    [ -e $(BUILD)/released/$$part.pass ] || echo "signoff: part $$part failed, see $(BUILD)/released/$$part.log"; \
	  done; \
	  [ $$layouts -eq 0 ] && [ $$parts -eq 0 ] && [ $$peaks -eq 0 ]

DISK_INTERVAL_S ?= 30

# the parts side by side, and the shared folders removed once all have passed
.PHONY: release-parts release-shared
release-parts: release-shared
release-shared: $(addprefix release-,$(SIGNOFF_PARTS))
	find $(RELEASE_CLEAN_shared) -maxdepth 3 \( -name 'vta_final.def' -o -name 'vta_final.gds' -o -name 'vta.lef' \) \
	  -exec sha256sum {} + 2>/dev/null | sed 's|$(BUILD)/||' > $(BUILD)/released/shared.sha256
	$(call release_clean,$(RELEASE_CLEAN_shared))

# release 1.1: its layout, its sign-off run, then the own checks and their faults
vta-signoff: $(BUILD)/synth/vta.v $(FLOW_DIR)/vta_final.def $(FLOW_DIR)/vta_final.gds
	MAKE="$(MAKE)" scripts/run_checks.sh $(OWN_DIR)/logs OWN_STAGE=final signoff-run bench \
	  scan-check reset-check clock-layers final-check \
	  scan-check-test reset-check-test clock-layers-test final-check-test

# sign-off target of each part
RELEASE_SIGNOFF_vta = vta-signoff
RELEASE_SIGNOFF_eco = eco-signoff ECO_SIGNOFF_ARGS="$(SIGNOFF_ARGS)"
# Release 1.2's layout is removed with the base's after its part, all but the
# final DEF that the sign-off runs of releases 1.3 and 1.4 hold their pins
# and outline to, so its rule must not run again.
RELEASE_SIGNOFF_fast = fast-signoff FAST_SIGNOFF_ARGS="$(SIGNOFF_ARGS)" -o eco-layout
RELEASE_SIGNOFF_spare = spare-signoff SPARE_SIGNOFF_ARGS="$(SIGNOFF_ARGS)" -o eco-layout
RELEASE_SIGNOFF_lite = lite-signoff LITE_SIGNOFF_ARGS="$(SIGNOFF_ARGS)"
RELEASE_SIGNOFF_ecc = ecc-signoff ECC_SIGNOFF_ARGS="$(SIGNOFF_ARGS)"

# flow steps of the release 1.7 configurations, which CI leaves out for its
# time; they place again only where the layout is out of date
RELEASED_FLOW_CHECKS_fast = fast-place fast-equivalence fast-early fast-floorplan-check fast-scan-check-placed
RELEASED_FLOW_CHECKS_spare = spare-place spare-equivalence spare-early spare-floorplan-check spare-scan-check-placed \
  spare-census-placed spare-census-test-placed
RELEASED_FLOW_CHECKS_lite = lite-place lite-equivalence lite-early lite-floorplan-check lite-scan-check-placed \
  lite-census-placed

# design, bench and fault steps of release 1.2, whose sources are unchanged
# since its release, and the faults of the 800 MHz grade's saturating
# counters and of vta-lite that CI leaves out for its time
RELEASED_CI_CHECKS_eco = eco-function eco-bench
RELEASED_CI_CHECKS_spare = spare-window-fault METAL_FAULTS=metal_fault_still_wraps metal-fault-bench
RELEASED_CI_CHECKS_lite = LITE_FAULTS=lite_fault_full_late lite-fop-check-test lite-fault-bench

# view comparisons, which read the part's hand-off and sign-off run
RELEASE_COMPARE_eco = eco-handoff-compare
RELEASE_COMPARE_fast = fast-handoff-check fast-lef-check
RELEASE_COMPARE_spare = spare-handoff-check spare-lef-check
RELEASE_COMPARE_lite = lite-handoff-check lite-lef-check lite-pin-order lite-pin-order-test
RELEASE_COMPARE_ecc = ecc-handoff-check ecc-lef-check ecc-pin-order ecc-pin-order-test

# Folders cleaned after each part. The base's layout and synthesis are read
# by release 1.2's part, and release 1.2's final DEF by the sign-off runs of
# the 937.5 and 800 MHz grades, so they go once every part has passed. The
# pin order checks of vta-lite and vta-ecc read release 1.4's pin table.
RELEASE_CLEAN_vta = $(BUILD)/signoff/vta $(OWN_DIR) $(BENCH_DIR)/obj
RELEASE_CLEAN_eco = \
  $(BUILD)/signoff/vta-eco $(BUILD)/signoff/eco_function
RELEASE_CLEAN_fast = $(FAST_DIR) $(BUILD)/signoff/vta-fast $(BUILD)/signoff/fast_early $(BUILD)/signoff/fast_function
RELEASE_CLEAN_spare = $(SPARE_DIR) $(METAL_DIR) $(BUILD)/signoff/vta-spare $(BUILD)/signoff/spare_early \
  $(BUILD)/signoff/spare_function
RELEASE_CLEAN_lite = $(LITE_DIR) $(BUILD)/signoff/vta-lite $(BUILD)/signoff/lite_early $(BUILD)/signoff/lite_function
RELEASE_CLEAN_ecc = $(ECC_DIR) $(BUILD)/signoff/vta-ecc
RELEASE_CLEAN_shared = $(FLOW_DIR) $(BUILD)/synth $(BUILD)/eq $(ECO_DIR)
# The reset checks of releases 1.2 to 1.5 read the base's bench models, so
# they are made before the parts and never removed: made or removed while the
# parts run, two parts would write the same file at once.
BENCH_SHARED_MODELS = $(BENCH_DIR)/fakeram7_256x32.v $(BENCH_DIR)/fakeram7_256x256.v

# RELEASE_CLEAN=no keeps every layout, where the disk holds them
RELEASE_CLEAN ?= yes
release_clean = $(if $(filter yes,$(RELEASE_CLEAN)),mkdir -p $(DISK_DIR) && \
  BUILD=$(BUILD) scripts/release_clean.sh $(1) 2>&1 | tee -a $(DISK_DIR)/clean.log; [ $${PIPESTATUS[0]} -eq 0 ],true)

RELEASE_PARTS = $(addprefix release-,$(SIGNOFF_PARTS))
.PHONY: $(RELEASE_PARTS)
$(RELEASE_PARTS): release-%:
	mkdir -p $(BUILD)/released
	rm -f $(BUILD)/released/$*.pass
	{ status=0; \
	  $(if $(RELEASE_SIGNOFF_$*),$(MAKE) -j1 --no-print-directory $(RELEASE_SIGNOFF_$*) || status=1;) \
	  $(if $(RELEASED_CI_CHECKS_$*)$(RELEASED_FLOW_CHECKS_$*),MAKE=$(CURDIR)/scripts/make_serial.sh scripts/run_checks.sh $(BUILD)/released/logs_$* \
	    $(RELEASED_CI_CHECKS_$*) $(RELEASED_FLOW_CHECKS_$*) || status=1;) \
	  $(if $(RELEASE_COMPARE_$*),MAKE=$(CURDIR)/scripts/make_serial.sh scripts/run_checks.sh $(BUILD)/compare/logs_$* $(RELEASE_COMPARE_$*) || status=1;) \
	  find $(filter-out --keep,$(RELEASE_CLEAN_$*)) -maxdepth 3 \( -name 'vta_final.def' -o -name 'vta_final.gds' -o -name 'vta.lef' \) \
	    -exec sha256sum {} + 2>/dev/null | sed 's|$(BUILD)/||' > $(BUILD)/released/$*.sha256; \
	  $(call release_clean,$(RELEASE_CLEAN_$*)) || status=1; \
	  echo "part $* ended with status $$status"; \
	  [ $$status -eq 0 ] && touch $(BUILD)/released/$*.pass; exit $$status; } > $(BUILD)/released/$*.log 2>&1

.PHONY: signoff-disk-check signoff-disk-check-test release-clean-test

# Free space of the build folder's file system against the need of the
# sequence measured in the run that runs/disk_need.txt names, with nothing
# removed where RELEASE_CLEAN=no. DISK_FREE_KIB and DISK_NEED in the
# environment stand in for either.
DISK_NEED ?= runs/disk_need.txt
signoff-disk-check:
	mkdir -p $(BUILD)/
	python3 scripts/disk_peaks.py need $(DISK_NEED) "$(SIGNOFF_PARTS)" \
	  $${DISK_FREE_KIB:-$$(df -Pk $(BUILD)/ | awk 'NR == 2 { print $$4 }')} --jobs $(SIGNOFF_JOBS) \
	  $(if $(filter yes,$(RELEASE_CLEAN)),,--kept-all)

# Too little free space, a table with a damaged row and a table of another
# sequence must each fail with their figures or line, and the table itself
# must pass with room to spare.
DISK_CASE_DIR = $(DISK_DIR)/need_cases
disk_case = $(1) $(MAKE) --no-print-directory signoff-disk-check $(2) > $(DISK_CASE_DIR)/$(3).log 2>&1
signoff-disk-check-test: scripts/disk_peaks.py $(DISK_NEED) tests/cases/disk_need_fault.sed \
  tests/cases/disk_need_fault.expected
	rm -rf $(DISK_CASE_DIR)
	mkdir -p $(DISK_CASE_DIR)
	$(call disk_case,DISK_FREE_KIB=10000000000,,room) || { cat $(DISK_CASE_DIR)/room.log; exit 1; }
	! $(call disk_case,DISK_FREE_KIB=1048576,,short)
	sed -f tests/cases/disk_need_fault.sed $(DISK_NEED) > $(DISK_CASE_DIR)/damaged.txt
	! cmp -s $(DISK_NEED) $(DISK_CASE_DIR)/damaged.txt
	! $(call disk_case,DISK_FREE_KIB=10000000000 DISK_NEED=$(DISK_CASE_DIR)/damaged.txt,,damaged)
	! $(call disk_case,DISK_FREE_KIB=10000000000,SIGNOFF_PARTS="$(filter-out ecc,$(SIGNOFF_PARTS))",sequence)
	grep -h -E '^(disk|FAIL)' $(addprefix $(DISK_CASE_DIR)/,room.log short.log damaged.log sequence.log)
	$(call own_expect,tests/cases/disk_need_fault.expected,$(DISK_CASE_DIR)/*.log)
	@echo "signoff-disk-check-test: the short space, the damaged row and the other sequence are caught"

# a made-up part: its heavy files, compiled bench, simulator cache and copy of
# the project for a fault are removed, the final DEF that it is told to keep
# is left, its reports and logs stay, and a folder outside the build folder
# is refused
CLEAN_CASE = $(BUILD)/clean_case
CLEAN_CASE_HEAVY = flow/results/5_route.odb flow/results/6_final.v flow/vta_final.gds handoff/vta_slow.spef \
  bench/obj/vta_tb own/scan/cache/vta.image signoff/layout/final.def signoff/fault/Makefile signoff/fault/design.json \
  signoff/fault/mk/flow.mk signoff/fault/rtl/vta.sv signoff/fault/build/grade/grade.tcl signoff/fault/build/eco/design.json \
  signoff/fault/build/eco/Makefile signoff/fault/build/eco/mk/eco.mk
CLEAN_CASE_KEPT = flow/vta_final.def flow/logs/6_report.log flow/vta_clock_layers.rpt handoff/vta_manifest.txt \
  handoff/vta.lef bench/logs/test=workload.log signoff/report.json signoff/layout/final.log signoff/timing/sta.tsv \
  signoff/fault/build/own/signoff.log signoff/fault/build/signoff/vta/report.json own/logs/scan-check.log
release-clean-test: scripts/release_clean.sh
	rm -rf $(CLEAN_CASE)
	for file in $(CLEAN_CASE_HEAVY) $(CLEAN_CASE_KEPT); do \
	  mkdir -p $(CLEAN_CASE)/$$(dirname $$file) && head -c 100000 /dev/zero > $(CLEAN_CASE)/$$file || exit 1; \
	done
	! BUILD=$(CLEAN_CASE)/flow scripts/release_clean.sh $(CLEAN_CASE)/bench
	! BUILD=$(BUILD) scripts/release_clean.sh $(BUILD)
	test -d $(CLEAN_CASE)/bench/obj
	BUILD=$(BUILD) scripts/release_clean.sh --keep $(CLEAN_CASE)/flow/vta_final.def $(CLEAN_CASE)
	for file in $(CLEAN_CASE_HEAVY); do [ ! -e $(CLEAN_CASE)/$$file ] || { echo "not removed: $$file"; exit 1; }; done
	for file in $(CLEAN_CASE_KEPT); do [ -e $(CLEAN_CASE)/$$file ] || { echo "removed: $$file"; exit 1; }; done
	@echo "release-clean-test: the heavy files are removed, the reports kept and the outside folder refused"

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

# a sign-off run of some checks, which is no sign-off, passes unless its
# verdict is FAIL or ERROR: $(call released_run,CONFIG,OPTIONS,NAME)
released_run = mkdir -p $(BUILD)/released && signoff run $(1) -j $(OWN_THREADS) $(2) --out $(BUILD)/signoff/$(3) \
  > $(BUILD)/released/$(3).log 2>&1; status=$$?; tail -n 20 $(BUILD)/released/$(3).log; \
  [ $$status -eq 0 ] && tail -n 1 $(BUILD)/released/$(3).log | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
early_run = $(call released_run,$(1),--early $(2),$(3))

# design and bench checks of the patched copies, as CI ran them
RELEASED_FUNCTION_CHECKS := lock,design,bench
.PHONY: eco-function fast-function spare-function metal-function lite-function
eco-function fast-function spare-function metal-function lite-function: %-function: %-sources
	$(call released_run,signoff/vta_$*.toml,--only $(RELEASED_FUNCTION_CHECKS),$*_function)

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
