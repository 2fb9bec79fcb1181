SYNTH_DIR := $(BUILD)/synth
SYNTH_THREADS ?= 4
DESIGN_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])')
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_INPUTS := tools/synth.tcl constraints/vta.sdc design.json $(RTL_FILES) $(GRADE_DIR)/grade.tcl

.PHONY: synth synth-units

# the netlist for layout, flat with the module path in each name
synth: $(SYNTH_DIR)/$(DESIGN_TOP).v

$(SYNTH_DIR)/$(DESIGN_TOP).v: $(SYNTH_INPUTS)
	mkdir -p $(SYNTH_DIR)
	gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl $(SYNTH_DIR) $(GRADE_DIR) $(DESIGN_TOP) \
	  $(SYNTH_THREADS) across $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/units.txt

# each module built alone, for the cell count by unit
synth-units: $(SYNTH_INPUTS)
	mkdir -p $(SYNTH_DIR)/units
	gatesyn --run-record $(SYNTH_DIR)/units/run.json tools/synth.tcl $(SYNTH_DIR)/units $(GRADE_DIR) $(DESIGN_TOP) \
	  $(SYNTH_THREADS) apart $(RTL_FILES) > $(SYNTH_DIR)/units/synth.log 2>&1 || { tail -n 20 $(SYNTH_DIR)/units/synth.log; exit 1; }
	grep -E 'FLOW-040' $(SYNTH_DIR)/units/synth.log
	cat $(SYNTH_DIR)/units/units.txt
