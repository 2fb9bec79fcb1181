EQ_DIR := $(BUILD)/eq
EQ_THREADS ?= 4
EQ_NETLIST ?= $(EQ_DIR)/vta_placed.v

.PHONY: equivalence

# proves the placed netlist, scan stitched, against the RTL with the synthesis stages as hints
equivalence: $(EQ_NETLIST)
	tclsh tools/eqcheck.tcl $(EQ_DIR) $(EQ_NETLIST) $(SYNTH_DIR)/stages $(DESIGN_TOP) $(EQ_THREADS) $(RTL_FILES)

$(EQ_DIR)/vta_placed.v: $(FLOW_RESULTS)/3_place.odb
	mkdir -p $(@D)
	$(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_verilog.tcl ODB_FILE=$(abspath $<) VERILOG_FILE=$(abspath $@)
