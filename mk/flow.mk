FLOW_DIR ?= $(BUILD)/flow
FLOW_NETLIST ?= $(BUILD)/synth/vta.v
FLOW_SDC ?= constraints/vta.sdc
FLOW_CONFIG := $(CURDIR)/flow/config.mk
# the key banks' master (flow/config.mk), which the checks and views read too
export KEY_MACRO ?= fakeram7_256x32
# the grade that the constraints read (mk/grade.mk, read after this file)
GRADE_DIR ?= $(BUILD)/grade
FLOW_RESULTS = $(FLOW_DIR)/results/asap7/vta/base
FLOW_LOGS = $(FLOW_DIR)/logs/asap7/vta/base
FLOW_REPORTS = $(FLOW_DIR)/reports/asap7/vta/base
FLOW_THREADS := 8
FLOW_FILL_CELLS := $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

# stock flow from the synthesized netlist
# make is told that the netlist and constraints are up to date, so it starts at the floorplan
FLOW_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(abspath $(FLOW_DIR)) NUM_CORES=$(FLOW_THREADS) \
  FLOW_NETLIST=$(abspath $(FLOW_NETLIST)) FLOW_SDC=$(abspath $(FLOW_SDC)) FILL_CELLS='$(FLOW_FILL_CELLS)' \
  -o $(abspath $(FLOW_RESULTS))/1_2_yosys.v -o $(abspath $(FLOW_RESULTS))/1_2_yosys.sdc

.PHONY: place picture place-report floorplan-check floorplan-check-test flow-checks-test \
  cts grt route eco final final-picture cell-report cell-causes output-stage hold-margin

$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_NETLIST)
	mkdir -p $(@D)
	cp $< $@

$(FLOW_RESULTS)/1_2_yosys.sdc: $(FLOW_SDC)
	mkdir -p $(@D)
	cp $< $@

# any change starts again from the netlist, since make is told to take it as it is
PLACE_SCRIPTS = $(addprefix flow/,check_macros.tcl check_sdc.tcl check_supply.tcl check_timing.tcl floorplan.tcl \
  global_place_done.tcl spares.tcl \
  check_stage.tcl macros.tcl output_hold.tcl output_release.tcl pdn.tcl pins.tcl place_repair.tcl scan_stitch.tcl scan_swap.tcl \
  scan_util.tcl stream_pins.tcl tapcell.tcl util.tcl)
$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc $(GRADE_DIR)/grade.tcl \
  $(PLACE_SCRIPTS) flow/config.mk $(PIN_TABLE) $(filter-out none,$(SPARE_PLAN))
	rm -f $(FLOW_RESULTS)/1_synth.* $(FLOW_RESULTS)/2_* $(FLOW_RESULTS)/3_*
	$(FLOW_MAKE) place

# placed layout for the early sign-off run and the checks
$(FLOW_DIR)/vta_placed.def: $(FLOW_RESULTS)/3_place.odb
	$(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl ODB_FILE=$(abspath $<) DEF_FILE=$(abspath $@)

place: $(FLOW_DIR)/vta_placed.def

# layout picture, drawn by openroad from the placed DEF
picture: $(FLOW_DIR)/vta_placed.png

$(FLOW_DIR)/vta_placed.png: $(FLOW_DIR)/vta_placed.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@) \
	  openroad -no_splash -exit flow/picture.tcl < /dev/null

# distance and net span from each east output to its register, at placement,
# after the clock tree and after global routing, with the slack of the stream
# paths on placement parasitics
OUTPUT_STAGES = 3_place 4_cts 5_1_grt
output-stage: $(foreach stage,$(OUTPUT_STAGES),$(FLOW_DIR)/output_stage_$(stage).txt)
	cat $^

$(FLOW_DIR)/output_stage_%.txt: $(FLOW_RESULTS)/%.odb flow/report_output_stage.tcl flow/util.tcl
	$(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/report_output_stage.tcl RUN_LOG_NAME_STEM=output_stage_$* \
	  OUTPUT_STAGE=$* OUTPUT_STAGE_REPORT=$(abspath $@).part > /dev/null 2>&1 \
	  || { tail -n 20 $(FLOW_LOGS)/output_stage_$*.log; exit 1; }
	! grep -q '^FAIL' $(FLOW_LOGS)/output_stage_$*.log
	mv $@.part $@

# floorplan and scan targets held against the placed design and the settings
FLOORPLAN_CHECK = CHECK_DEF=$(abspath $(FLOW_DIR)/vta_placed.def) CHECK_CONFIG=$(CURDIR)/flow/config.mk \
  CHECK_STAGE_REGISTERS='$(CHECK_STAGE_REGISTERS)' \
  $(OPENROAD_EXE) -exit -no_splash scripts/check_floorplan.tcl

floorplan-check: $(FLOW_DIR)/vta_placed.def
	$(FLOORPLAN_CHECK)

# the check must fail on the faults of the test case, each of them named
floorplan-check-test: $(FLOW_DIR)/vta_placed.def
	! CHECK_EDIT=$(CURDIR)/tests/cases/floorplan_fault.tcl $(FLOORPLAN_CHECK) > $(FLOW_DIR)/floorplan_fault.log 2>&1
	cat $(FLOW_DIR)/floorplan_fault.log
	while read -r expected; do \
	  grep -Eq "^FAIL .*$$expected" $(FLOW_DIR)/floorplan_fault.log || { echo "not reported: $$expected"; exit 1; }; \
	done < tests/cases/floorplan_fault.expected

# a check stage register moved out of its region must fail, where a layout has the region
.PHONY: floorplan-region-test
floorplan-region-test: $(FLOW_DIR)/vta_placed.def tests/cases/check_stage_fault.tcl
	@[ -n "$(CHECK_STAGE_REGISTERS)" ] || { echo "floorplan-region-test: no CHECK_STAGE_REGISTERS in this layout"; exit 1; }
	! CHECK_EDIT=$(CURDIR)/tests/cases/check_stage_fault.tcl $(FLOORPLAN_CHECK) > $(FLOW_DIR)/check_stage_fault.log 2>&1
	grep -E '^FAIL' $(FLOW_DIR)/check_stage_fault.log
	grep -Eq "^FAIL .*$$(cat tests/cases/check_stage_fault.expected)" $(FLOW_DIR)/check_stage_fault.log
	@echo "floorplan-region-test: the register outside its region is caught"

# slack, worst paths and congestion of the placed design
place-report: $(FLOW_DIR)/place_report.txt

$(FLOW_DIR)/place_report.txt: $(FLOW_RESULTS)/3_place.odb flow/report_place.tcl
	$(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl \
	  PLACE_REPORT=$(abspath $@) PLACE_CONGESTION=$(abspath $(FLOW_DIR))/place_congestion.rpt
	grep -E 'wns|tns' $@

# the flow's own checks must each stop on the fault that the test case gives it
flow-checks-test: $(FLOW_RESULTS)/3_place.odb
	$(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/tests/cases/flow_checks_fault.tcl FLOW_RESULTS=$(abspath $(FLOW_RESULTS)) \
	  CASE_DIR=$(abspath $(FLOW_DIR))/flow_checks_fault > $(FLOW_DIR)/flow_checks_fault.log 2>&1
	grep -E '^result|check:' $(FLOW_DIR)/flow_checks_fault.log
	while read -r expected; do \
	  grep -Eq "$$expected" $(FLOW_DIR)/flow_checks_fault.log || { echo "not reported: $$expected"; exit 1; }; \
	done < tests/cases/flow_checks_fault.expected

# later stages, each from the database that the stage before saved
CTS_SCRIPTS = $(addprefix flow/,cts_setup.tcl cts_repair.tcl clock_util.tcl corner_modes.tcl hold_repair.tcl scan_enable.tcl \
  scan_order.tcl scan_util.tcl report_stage.tcl)
ROUTE_SCRIPTS = $(addprefix flow/,global_route_setup.tcl global_route_repair.tcl corner_modes.tcl hold_repair.tcl) \
  $$(CLOCK_TRUNK_LAYERS_TCL)
FINAL_SCRIPTS = $(addprefix flow/,final_setup.tcl final_report.tcl report_clock_layers.tcl corner_modes.tcl)

cts: $(FLOW_RESULTS)/4_cts.odb

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(CTS_SCRIPTS) $(FLOW_SDC)
	rm -f $(FLOW_RESULTS)/4_* $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_*
	$(FLOW_MAKE) do-cts
	grep -E '^clock tree: ' $(FLOW_LOGS)/4_1_cts.log

# global route is judged before detailed routing starts: make grt, then route
grt: $(FLOW_RESULTS)/5_1_grt.odb

.SECONDEXPANSION:
$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(ROUTE_SCRIPTS)
	rm -f $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_*
	$(FLOW_MAKE) do-5_1_grt
	grep -E 'GRT-9010|GRT-9011|^global route: ' $(FLOW_LOGS)/5_1_grt.log

route: $(FLOW_RESULTS)/5_route.odb

$(FLOW_RESULTS)/5_3_fillcell.odb: $(FLOW_RESULTS)/5_1_grt.odb flow/decap.tcl
	rm -f $(FLOW_RESULTS)/5_2_* $(FLOW_RESULTS)/5_3_* $(FLOW_RESULTS)/5_4_* $(FLOW_RESULTS)/5_route.* $(FLOW_RESULTS)/6_*
	$(FLOW_MAKE) do-5_2_route do-5_3_fillcell
	grep -E 'DRT-0199|DRT-9910' $(FLOW_LOGS)/5_2_route.log | tail -n 2

# the last violations mended on the routed and filled database
eco: $(FLOW_RESULTS)/5_route.odb

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_3_fillcell.odb flow/eco.tcl flow/corner_modes.tcl
	rm -f $(FLOW_RESULTS)/5_4_* $(FLOW_RESULTS)/5_route.* $(FLOW_RESULTS)/6_*
	$(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl > $(FLOW_LOGS)/5_4_eco.log 2>&1 \
	  || { tail -n 30 $(FLOW_LOGS)/5_4_eco.log; exit 1; }
	grep -E '^eco: |DRT-0199' $(FLOW_LOGS)/5_4_eco.log | tail -n 20
	test -s $@
	$(FLOW_MAKE) do-5_route.sdc

# final database, DEF and merged GDS, under the names that sign-off reads
final: $(FLOW_DIR)/vta_final.def $(FLOW_DIR)/vta_final.gds

$(FLOW_RESULTS)/6_final.def: $(FLOW_RESULTS)/5_route.odb $(FINAL_SCRIPTS)
	rm -f $(FLOW_RESULTS)/6_*
	$(FLOW_MAKE) do-finish
	grep -E '^final: |^clock layers: ' $(FLOW_LOGS)/6_report.log

# The kit's stream settings draw placement blockages and regions on layers that
# its layer map lacks, so the GDS is written with a copy that leaves them out.
FLOW_STREAM_TECH = $(FLOW_DIR)/stream.lyt

$(FLOW_STREAM_TECH): $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
	mkdir -p $(@D)
	sed -e 's|<produce-placement-blockages>true<|<produce-placement-blockages>false<|' \
	  -e 's|<produce-regions>true<|<produce-regions>false<|' $< > $@.part
	grep -q '<produce-placement-blockages>false<' $@.part && grep -q '<produce-regions>false<' $@.part
	mv $@.part $@

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.def $(FLOW_STREAM_TECH)
	$(FLOW_MAKE) do-gds KLAYOUT_TECH_FILE=$(abspath $(FLOW_STREAM_TECH))

$(FLOW_DIR)/vta_final.def: $(FLOW_RESULTS)/6_final.def
	cp $< $@
	cp $(FLOW_REPORTS)/clock_layers.rpt $(FLOW_DIR)/vta_clock_layers.rpt

$(FLOW_DIR)/vta_final.gds: $(FLOW_RESULTS)/6_final.gds
	cp $< $@

# picture of the final layout
final-picture: $(FLOW_DIR)/vta_final.png

$(FLOW_DIR)/vta_final.png: $(FLOW_DIR)/vta_final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@) \
	  openroad -no_splash -exit flow/picture.tcl < /dev/null

# cells of the routed layout by the stage and kind of repair that added them,
# from the results folder CELL_RESULTS (the flow's own unless given) into CELL_DIR
CELL_RESULTS ?= $(FLOW_RESULTS)
CELL_DIR ?= $(FLOW_DIR)
CENSUS_STAGES = 2_1_floorplan 2_3_floorplan_tapcell 3_3_place_gp 3_4_place_resized 3_5_place_dp 4_1_cts 5_1_grt \
  5_3_fillcell 5_route
cell-report: $(CELL_DIR)/cell_report.txt

$(CELL_DIR)/cell_report.txt: $(CELL_RESULTS)/5_route.odb flow/cell_list.tcl flow/cell_census.tcl
	mkdir -p $(CELL_DIR)/cells
	for stage in $(CENSUS_STAGES); do \
	  CELL_LIST_ODB=$(abspath $(CELL_RESULTS))/$$stage.odb CELL_LIST_FILE=$(abspath $(CELL_DIR))/cells/$$stage.cells \
	    $(OPENROAD_EXE) -no_splash -exit flow/cell_list.tcl > $(CELL_DIR)/cells/$$stage.log 2>&1 \
	    || { tail -n 5 $(CELL_DIR)/cells/$$stage.log; exit 1; }; \
	done
	tclsh flow/cell_census.tcl $(CELL_DIR)/cells $@ $(CELL_DIR)/cells/classes.txt
	cat $@

# causes of the largest classes: what the hold cells serve and the clock skew
# of those paths, the paths that setup repair mended, and the nets that the
# buffers of timing-driven global placement sit on
CELL_SPEF ?= $(CELL_RESULTS)/6_final.spef
CELL_GRADE ?= $(GRADE_DIR)/grade.tcl
CELL_THREADS ?= 4
CAUSE_TABLES = $(addprefix $(CELL_DIR)/cause_,hold.txt setup.txt placement.txt)
cell-causes: $(CAUSE_TABLES)
	cat $^

$(CELL_DIR)/cause_hold.txt: $(CELL_GRADE) $(CELL_RESULTS)/6_final.def
$(CELL_DIR)/cause_setup.txt: $(CELL_RESULTS)/6_final.def

$(CAUSE_TABLES): $(CELL_DIR)/cause_%.txt: $(CELL_DIR)/cell_report.txt flow/cause_%.tcl flow/cause_util.tcl flow/util.tcl
	rm -f $@
	$(FLOW_MAKE) run NUM_CORES=$(CELL_THREADS) RUN_SCRIPT=$(CURDIR)/flow/cause_$*.tcl RUN_LOG_NAME_STEM=cause_$* \
	  CELL_RESULTS=$(abspath $(CELL_RESULTS)) CELL_CLASSES=$(abspath $(CELL_DIR))/cells/classes.txt \
	  CELL_SPEF=$(abspath $(CELL_SPEF)) CELL_GRADE=$(abspath $(CELL_GRADE)) \
	  CAUSE_TABLE=$(abspath $@) CAUSE_DETAIL=$(abspath $(CELL_DIR))/cells/cause_$*.cells \
	  > $(CELL_DIR)/cells/cause_$*.log 2>&1 || { tail -n 20 $(CELL_DIR)/cells/cause_$*.log; exit 1; }
	grep '^cause tables: ' $(CELL_DIR)/cells/cause_$*.log
	test -s $@

# hold slack of every endpoint as the last hold repair saw it, on global
# route estimates, and on the flow's extraction of the routed layout, against
# a sign-off run of the same layout; the report derives the repair margin
HOLD_RESULTS ?= $(FLOW_RESULTS)
HOLD_SIGNOFF ?= $(BUILD)/signoff/vta
HOLD_DIR ?= $(FLOW_DIR)/hold
HOLD_SLACKS = $(addprefix $(HOLD_DIR)/,5_1_grt.slack 6_final.slack)
hold-margin: $(HOLD_DIR)/hold_margin.txt
	cat $<

$(HOLD_DIR)/5_1_grt.slack: HOLD_SPEF =
$(HOLD_DIR)/6_final.slack: HOLD_SPEF = $(abspath $(HOLD_RESULTS))/6_final.spef

$(HOLD_SLACKS): $(HOLD_DIR)/%.slack: $(HOLD_RESULTS)/6_final.odb flow/hold_slack.tcl flow/corner_modes.tcl
	mkdir -p $(@D)
	$(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/hold_slack.tcl RUN_LOG_NAME_STEM=hold_slack_$* \
	  HOLD_RESULTS=$(abspath $(HOLD_RESULTS)) HOLD_STAGE=$* HOLD_SPEF=$(HOLD_SPEF) HOLD_SLACK_FILE=$(abspath $@).part \
	  > $(HOLD_DIR)/$*.log 2>&1 || { tail -n 20 $(HOLD_DIR)/$*.log; exit 1; }
	grep '^hold slack: ' $(HOLD_DIR)/$*.log
	mv $@.part $@

$(HOLD_DIR)/hold_margin.txt: $(HOLD_SLACKS) flow/hold_margin.tcl
	tclsh flow/hold_margin.tcl $(HOLD_SIGNOFF)/timing $@.part "global route" $(HOLD_DIR)/5_1_grt.slack \
	  extracted $(HOLD_DIR)/6_final.slack
	mv $@.part $@

# one target of the flow's makefile, for a stage that no rule above names
FLOW_TARGET ?=
.PHONY: flow-target
flow-target:
	$(FLOW_MAKE) $(FLOW_TARGET)

# the placement before setup repair on placement wires, its failing ends by unit
.PHONY: trace-start
trace-start: $(FLOW_DIR)/trace_start.txt

$(FLOW_DIR)/trace_start.txt: $(FLOW_RESULTS)/3_place.odb flow/trace_start.tcl scripts/path_units.tcl
	$(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/trace_start.tcl RUN_LOG_NAME_STEM=trace_start REPO_SCRIPTS=$(CURDIR)/scripts \
	  TRACE_TABLE=$(abspath $@).part TRACE_PATHS=$(abspath $(FLOW_DIR))/trace_start_paths.txt TRACE_GROUPS=12 > /dev/null 2>&1 \
	  || { tail -n 20 $(FLOW_LOGS)/trace_start.log; exit 1; }
	mv $@.part $@
	cat $@
