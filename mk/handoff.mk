HANDOFF_DIR := $(BUILD)/handoff

.PHONY: handoff

# views for chip integration, from the final database
# Each timing view is written in a session of its own with only its corner
# loaded, since with both loaded the fast view takes slow delays.
handoff: $(HANDOFF_DIR)/vta.gds $(HANDOFF_DIR)/vta.v $(HANDOFF_DIR)/vta.spef $(HANDOFF_DIR)/vta.sdc \
  $(HANDOFF_DIR)/vta_slow.lib $(HANDOFF_DIR)/vta_fast.lib $(HANDOFF_DIR)/vta.lef
	ls -l $(HANDOFF_DIR)

$(HANDOFF_DIR)/vta.gds: $(FLOW_DIR)/vta_final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/vta.v $(HANDOFF_DIR)/vta.spef: $(FLOW_DIR)/vta_final.def
	mkdir -p $(@D)
	cp $(FLOW_RESULTS)/6_final.v $(HANDOFF_DIR)/vta.v
	cp $(FLOW_RESULTS)/6_final.spef $(HANDOFF_DIR)/vta.spef
	cp $(FLOW_DIR)/vta_clock_layers.rpt $(HANDOFF_DIR)/vta_clock_layers.rpt

# the constraints with the grade that they read, found through VTA_GRADE
$(HANDOFF_DIR)/vta.sdc: $(FLOW_SDC) $(BUILD)/grade/grade.tcl
	mkdir -p $(@D)
	cp $(FLOW_SDC) $@
	cp $(BUILD)/grade/grade.tcl $(HANDOFF_DIR)/grade.tcl

$(HANDOFF_DIR)/vta_%.lib: $(FLOW_DIR)/vta_final.def flow/handoff.tcl
	mkdir -p $(@D)
	$(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/handoff.tcl CORNERS=$* HANDOFF_CORNER=$* \
	  HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) > $(HANDOFF_DIR)/vta_$*.log 2>&1 || { tail -n 20 $(HANDOFF_DIR)/vta_$*.log; exit 1; }
	test -s $@

$(HANDOFF_DIR)/vta.lef: $(HANDOFF_DIR)/vta_slow.lib
	test -s $@
