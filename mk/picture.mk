PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)
PICTURE_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef $(KEY_MACRO).lef fakeram7_256x256.lef)

.PHONY: unit-picture

# placed cells coloured by unit, with the banks labelled and a legend
unit-picture: $(FLOW_DIR)/vta_units.png

$(FLOW_DIR)/vta_units.png: $(FLOW_DIR)/vta_placed.def flow/unit_picture.py
	$(PICTURE_PYTHON) flow/unit_picture.py $< $@ $(PICTURE_LEFS)
