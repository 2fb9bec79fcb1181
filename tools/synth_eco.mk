# synthesis and equivalence of the release 1.2 ECO, on the patched copies
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_EQ_DIR := $(ECO_DIR)/eq

.PHONY: eco-synth eco-equivalence

# the copies change only with their content, so a second make sees their dates
eco-synth: eco-sources
	$(MAKE) --no-print-directory $(ECO_SYNTH_DIR)/$(DESIGN_TOP).v

$(ECO_SYNTH_DIR)/$(DESIGN_TOP).v: tools/synth.tcl constraints/vta.sdc $(GRADE_DIR)/grade.tcl $(ECO_RTL)
	mkdir -p $(ECO_SYNTH_DIR)
	gatesyn --run-record $(ECO_SYNTH_DIR)/run.json tools/synth.tcl $(ECO_SYNTH_DIR) $(GRADE_DIR) $(DESIGN_TOP) \
	  $(SYNTH_THREADS) across $(ECO_RTL) > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -n 20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(ECO_SYNTH_DIR)/synth.log

# the ECO's routed netlist proved against the patched RTL
eco-equivalence: eco-synth $(ECO_RESULTS)/6_final.v
	tclsh tools/eqcheck.tcl $(ECO_EQ_DIR) $(ECO_RESULTS)/6_final.v $(ECO_SYNTH_DIR)/stages $(DESIGN_TOP) $(EQ_THREADS) \
	  $(ECO_RTL)
