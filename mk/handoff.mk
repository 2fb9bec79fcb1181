HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_LOGS := $(BUILD)/handoff_logs
HANDOFF_RELEASE ?= 1.1

# the sign-off run of this layout, whose parasitics go out with the views
HANDOFF_SIGNOFF ?= $(BUILD)/signoff/vta
HANDOFF_VERDICTS ?= PASS
signoff_corner = $(if $(filter slow,$(1)),SS,FF)

HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/,vta.gds vta.lef vta_slow.lib vta_fast.lib vta.v vta_slow.spef \
  vta_fast.spef vta_func.sdc vta_shift.sdc vta_capture.sdc grade.tcl write_grade.tcl vta_clock_layers.rpt \
  vta_scan_chains.txt) $(HANDOFF_SPARE_TABLE)

# a layout with spare cells hands off their table, the input of a later
# metal-only change, when HANDOFF_SPARE_PLAN names the plan
HANDOFF_SPARE_PLAN ?=
# and after a metal-only change, the record of the cells that it used
HANDOFF_SPARE_USED ?=
HANDOFF_SPARE_TABLE = $(if $(HANDOFF_SPARE_PLAN),$(HANDOFF_DIR)/vta_spare_cells.txt)

.PHONY: handoff handoff-check handoff-check-test clock-figures worst-paths

# views for chip integration, from the final database and its sign-off run
handoff: $(HANDOFF_DIR)/vta_manifest.txt
	cat $<

$(HANDOFF_DIR)/vta_manifest.txt: $(HANDOFF_VIEWS) $(HANDOFF_LOGS)/signoff.txt flow/handoff_manifest.tcl
	tclsh flow/handoff_manifest.tcl $(HANDOFF_DIR) $(HANDOFF_SIGNOFF) $(HANDOFF_RELEASE) $(notdir $(HANDOFF_SPARE_TABLE)) > $@.part
	mv $@.part $@

# The run must have read this layout and these constraints. The record is
# checked on every call and replaced only when it changes, so that naming
# another run folder brings its parasitics in.
$(HANDOFF_LOGS)/signoff.txt: handoff-signoff $(HANDOFF_SIGNOFF)/report.json $(FLOW_DIR)/vta_final.def \
  $(FLOW_DIR)/vta_final.gds $(FLOW_SDC) flow/handoff_signoff.tcl
	mkdir -p $(@D)
	tclsh flow/handoff_signoff.tcl $(HANDOFF_SIGNOFF) "$(HANDOFF_VERDICTS)" $(FLOW_DIR)/vta_final.def \
	  $(FLOW_DIR)/vta_final.gds $(FLOW_SDC) > $@.part; status=$$?; cat $@.part; [ $$status -eq 0 ]
	cmp -s $@.part $@ && rm $@.part || mv $@.part $@

.PHONY: handoff-signoff

# no view is written for a run that may not be handed off
$(HANDOFF_VIEWS): | $(HANDOFF_LOGS)/signoff.txt

$(HANDOFF_SIGNOFF)/report.json:
	@echo "no sign-off run in $(HANDOFF_SIGNOFF): run make signoff-run, or name a run folder with HANDOFF_SIGNOFF"
	@exit 1

# layout and netlist
$(HANDOFF_DIR)/vta.gds: $(FLOW_DIR)/vta_final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/vta.v: $(FLOW_DIR)/vta_final.def
	mkdir -p $(@D)
	cp $(FLOW_RESULTS)/6_final.v $@

$(HANDOFF_DIR)/vta_clock_layers.rpt: $(FLOW_DIR)/vta_final.def
	mkdir -p $(@D)
	cp $(FLOW_DIR)/vta_clock_layers.rpt $@

# spare cells as they stand in the final layout, written by the spare census,
# which must pass
$(HANDOFF_DIR)/vta_spare_cells.txt: $(FLOW_DIR)/vta_final.def $(HANDOFF_SPARE_PLAN) scripts/spare_census.tcl
	mkdir -p $(@D) $(HANDOFF_LOGS)
	SPARE_DEF=$(abspath $<) SPARE_PLAN=$(abspath $(HANDOFF_SPARE_PLAN)) SPARE_RECORD=$(abspath $(FLOW_RESULTS))/spare_cells.txt SPARE_USED=$(HANDOFF_SPARE_USED) \
	  SPARE_TABLE=$(abspath $@).part $(OPENROAD_EXE) -no_splash -exit scripts/spare_census.tcl > $(HANDOFF_LOGS)/spare_cells.log 2>&1 \
	  || { grep -E '^(FAIL|pass)' $(HANDOFF_LOGS)/spare_cells.log; exit 1; }
	grep -E '^pass' $(HANDOFF_LOGS)/spare_cells.log
	mv $@.part $@

# parasitics as sign-off extracted them, one file per corner
$(HANDOFF_DIR)/vta_%.spef: $(HANDOFF_LOGS)/signoff.txt
	mkdir -p $(@D)
	cp $(HANDOFF_SIGNOFF)/parasitics/$(call signoff_corner,$*).spef $@

# Constraints of each mode, which read with the kit and these views alone.
# The port budgets count from the register clock pin nearest the mean clock
# arrival, found on the routed layout with sign-off's parasitics in one
# session for each mode and corner, and the grade is read from beside them
# unless VTA_GRADE names one.
handoff_word = $(word $(1),$(subst _, ,$(2)))

$(HANDOFF_LOGS)/reference_%.tcl: $(HANDOFF_LOGS)/signoff.txt $(FLOW_DIR)/vta_final.def $(FLOW_SDC) \
  $(GRADE_DIR)/grade.tcl flow/handoff_reference.tcl
	mkdir -p $(@D)
	$(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/handoff_reference.tcl RUN_LOG_NAME_STEM=handoff_reference_$* \
	  CORNERS=$(call handoff_word,2,$*) HANDOFF_MODE=$(call handoff_word,1,$*) HANDOFF_CORNER=$(call handoff_word,2,$*) \
	  HANDOFF_SPEF=$(abspath $(HANDOFF_SIGNOFF))/parasitics/$(call signoff_corner,$(call handoff_word,2,$*)).spef \
	  HANDOFF_REFERENCE=$(abspath $@).part > $(HANDOFF_LOGS)/reference_$*.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_LOGS)/reference_$*.log; exit 1; }
	grep -E '^handoff reference: ' $(HANDOFF_LOGS)/reference_$*.log
	mv $@.part $@

.PRECIOUS: $(HANDOFF_LOGS)/reference_%.tcl

$(HANDOFF_DIR)/vta_%.sdc: $(FLOW_SDC) flow/handoff_sdc.tcl $(HANDOFF_LOGS)/reference_%_slow.tcl $(HANDOFF_LOGS)/reference_%_fast.tcl
	mkdir -p $(@D)
	tclsh flow/handoff_sdc.tcl $* $(FLOW_SDC) $(filter $(HANDOFF_LOGS)/reference_%,$^) > $@.part
	mv $@.part $@

$(HANDOFF_DIR)/grade.tcl: $(GRADE_DIR)/grade.tcl
	mkdir -p $(@D)
	cp $< $@

# the script that wrote the grade, which names the key banks' master (mk/grade.mk)
$(HANDOFF_DIR)/write_grade.tcl: $(GRADE_SCRIPT)
	mkdir -p $(@D)
	cp $< $@

# each timing view in a session of its own with only its corner loaded, since
# with both loaded the fast view takes the slow clock-to-output
$(HANDOFF_DIR)/vta_%.lib: $(HANDOFF_DIR)/vta_%.spef $(FLOW_DIR)/vta_final.def $(HANDOFF_DIR)/vta_func.sdc \
  $(HANDOFF_DIR)/grade.tcl flow/handoff.tcl
	mkdir -p $(@D) $(HANDOFF_LOGS)
	$(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/handoff.tcl RUN_LOG_NAME_STEM=handoff_$* CORNERS=$* \
	  HANDOFF_CORNER=$* HANDOFF_SPEF=$(abspath $<) HANDOFF_SDC=$(abspath $(HANDOFF_DIR)/vta_func.sdc) HANDOFF_LIB=$(abspath $@) \
	  > $(HANDOFF_LOGS)/vta_$*.log 2>&1 || { tail -n 20 $(HANDOFF_LOGS)/vta_$*.log; exit 1; }
	grep -E 'unannotated' $(HANDOFF_LOGS)/vta_$*.log
	test -s $@

$(HANDOFF_DIR)/vta.lef: $(FLOW_DIR)/vta_final.def flow/handoff_lef.tcl
	mkdir -p $(@D) $(HANDOFF_LOGS)
	$(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/handoff_lef.tcl RUN_LOG_NAME_STEM=handoff_lef \
	  HANDOFF_LEF=$(abspath $@) > $(HANDOFF_LOGS)/vta_lef.log 2>&1 || { tail -n 20 $(HANDOFF_LOGS)/vta_lef.log; exit 1; }
	test -s $@

$(HANDOFF_DIR)/vta_scan_chains.txt: $(FLOW_DIR)/vta_final.def $(FLOW_SDC) $(GRADE_DIR)/grade.tcl flow/handoff_scan.tcl \
  scripts/scan_trace.tcl
	mkdir -p $(@D) $(HANDOFF_LOGS)
	$(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/handoff_scan.tcl RUN_LOG_NAME_STEM=handoff_scan CORNERS=slow \
	  HANDOFF_SCAN=$(abspath $@).part > $(HANDOFF_LOGS)/vta_scan.log 2>&1; status=$$?; grep -E '^scan table: ' $(HANDOFF_LOGS)/vta_scan.log; \
	  [ $$status -eq 0 ] || { tail -n 20 $(HANDOFF_LOGS)/vta_scan.log; exit 1; }
	mv $@.part $@

# every view read back once in a fresh session, as the level above reads it
READ_BACK_JOBS ?= 4
read_back = $(PYTHON_EXE) scripts/read_back.py --jobs $(READ_BACK_JOBS) $(1) $(2)

handoff-check: $(HANDOFF_DIR)/vta_manifest.txt scripts/read_back.py scripts/read_back.tcl scripts/read_back_gds.py
	$(call read_back,$(HANDOFF_DIR),$(HANDOFF_LOGS)/read_back)

# damaged copies must fail, each fault named: a truncated SPEF and a pin
# taken out of the LEF; constraints that need the sign-off helper, leave
# endpoints untimed or time capture hold paths that the flow does not repair,
# with a GDS layer outside the kit's map; a constraint that warns; and, where
# the release has spare cells, a table that lists one cell wrongly and lacks another
HANDOFF_FAULTS = views:all constraints:all warning:netlist_func_slow $(if $(HANDOFF_SPARE_PLAN),spares:gds)
handoff_fault = rm -rf $(HANDOFF_LOGS)/fault_$(1) && mkdir -p $(HANDOFF_LOGS)/fault_$(1)/views && \
  cp $(HANDOFF_DIR)/* $(HANDOFF_LOGS)/fault_$(1)/views/ && \
  $(PYTHON_EXE) tests/cases/handoff_fault.py $(HANDOFF_LOGS)/fault_$(1)/views $(1) && \
  { ! $(call read_back,$(if $(filter all,$(2)),,--sessions $(2)) $(HANDOFF_LOGS)/fault_$(1)/views,$(HANDOFF_LOGS)/fault_$(1)/logs) \
    > $(HANDOFF_LOGS)/fault_$(1)/read_back.log 2>&1 || { echo "the $(1) copy was read without a fault"; false; }; } && \
  cat $(HANDOFF_LOGS)/fault_$(1)/read_back.log && \
  while read -r expected; do \
    grep -Eq "$$expected" $(HANDOFF_LOGS)/fault_$(1)/read_back.log || { echo "not reported: $$expected"; exit 1; }; \
  done < tests/cases/handoff_fault_$(1).expected

handoff-check-test: $(HANDOFF_DIR)/vta_manifest.txt scripts/read_back.py scripts/read_back.tcl scripts/read_back_gds.py \
  tests/cases/handoff_fault.py $(foreach fault,$(HANDOFF_FAULTS),tests/cases/handoff_fault_$(word 1,$(subst :, ,$(fault))).expected)
	$(foreach fault,$(HANDOFF_FAULTS),$(call handoff_fault,$(word 1,$(subst :, ,$(fault))),$(word 2,$(subst :, ,$(fault)))) && ) true
	@echo "handoff-check-test: every damaged copy fails with each of its faults named"

# clock insertion delay and port-group skew, one corner per session
CLOCK_FIGURES_DIR := $(BUILD)/clock_figures
clock_figures = CLOCK_DEF=$(abspath $(FLOW_DIR)/vta_final.def) CLOCK_SPEF=$(abspath $(HANDOFF_DIR)/vta_$(1).spef) \
  CLOCK_CORNER=$(1) CLOCK_SDC=$(abspath $(FLOW_SDC)) CLOCK_TABLE=$(abspath $(CLOCK_FIGURES_DIR))/$(1).txt \
  $(OPENROAD_EXE) -no_splash -exit scripts/clock_figures.tcl \
  > $(CLOCK_FIGURES_DIR)/$(1).log 2>&1 || { tail -n 20 $(CLOCK_FIGURES_DIR)/$(1).log; exit 1; }

clock-figures: $(FLOW_DIR)/vta_final.def $(HANDOFF_DIR)/vta_slow.spef $(HANDOFF_DIR)/vta_fast.spef \
  $(GRADE_DIR)/grade.tcl scripts/clock_figures.tcl
	mkdir -p $(CLOCK_FIGURES_DIR)
	$(call clock_figures,slow)
	$(call clock_figures,fast)
	cat $(CLOCK_FIGURES_DIR)/slow.txt
	tail -n +2 $(CLOCK_FIGURES_DIR)/fast.txt

# worst paths of the handed-off views: setup and hold in func at the slow
# corner, hold in func at the fast one and setup in shift, with their depth
# and the span of their nets in the layout
PATHS_DIR := $(BUILD)/paths
PATHS_RUNS = func:slow func:fast shift:slow
PATHS_REPORTS = $(addprefix $(PATHS_DIR)/,func_slow.max func_slow.min func_fast.min shift_slow.max)

worst-paths: $(HANDOFF_DIR)/vta_manifest.txt scripts/read_back.tcl scripts/path_wires.tcl
	mkdir -p $(PATHS_DIR)
	for run in $(PATHS_RUNS); do \
	  mode=$${run%:*}; corner=$${run#*:}; \
	  env -u VTA_GRADE READ_BACK_VIEW=netlist READ_BACK_DIR=$(abspath $(HANDOFF_DIR)) READ_BACK_MODE=$$mode READ_BACK_CORNER=$$corner \
	    READ_BACK_PORTS=$(abspath $(PATHS_DIR))/ports.txt READ_BACK_PATHS=$(abspath $(PATHS_DIR))/$${mode}_$$corner \
	    sta -exit scripts/read_back.tcl > $(PATHS_DIR)/$${mode}_$$corner.log 2>&1 \
	    || { tail -n 20 $(PATHS_DIR)/$${mode}_$$corner.log; exit 1; }; \
	done
	PATHS_DEF=$(abspath $(FLOW_DIR)/vta_final.def) PATHS_REPORTS="$(abspath $(PATHS_REPORTS))" \
	  PATHS_TABLE=$(abspath $(PATHS_DIR))/worst_paths.txt $(OPENROAD_EXE) -no_splash -exit scripts/path_wires.tcl \
	  > $(PATHS_DIR)/path_wires.log 2>&1 || { tail -n 20 $(PATHS_DIR)/path_wires.log; exit 1; }
	grep -q . $(PATHS_DIR)/worst_paths.txt
	cat $(PATHS_DIR)/worst_paths.txt
