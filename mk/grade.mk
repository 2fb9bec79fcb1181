GRADE_DIR ?= $(BUILD)/grade

# the constraints read the grade of this build, wherever BUILD points
export VTA_GRADE := $(abspath $(GRADE_DIR)/grade.tcl)

# The grade script names the key banks' master fakeram7_256x32, and each
# hand-off carries a copy of it that the releases' manifests hold, so it stays
# as it is. Another KEY_MACRO gets a grade folder of its own, whose grade is
# written by a copy of the script that names that master.
GRADE_SCRIPT := $(if $(filter fakeram7_256x32,$(KEY_MACRO)),flow/grade.tcl,$(GRADE_DIR)/write_grade.tcl)
ifneq ($(filter-out fakeram7_256x32,$(KEY_MACRO)),)
ifeq ($(abspath $(GRADE_DIR)),$(abspath $(BUILD)/grade))
$(error KEY_MACRO=$(KEY_MACRO) needs a grade folder of its own: set GRADE_DIR)
endif
endif

.PHONY: grade
grade: $(GRADE_DIR)/grade.tcl

$(GRADE_DIR)/grade.tcl: $(GRADE_SCRIPT)
	tclsh $(GRADE_SCRIPT) $(GRADE_DIR)

$(GRADE_DIR)/write_grade.tcl: flow/grade.tcl
	mkdir -p $(@D)
	sed 's/^set macros {fakeram7_256x32 fakeram7_256x256}$$/set macros {$(KEY_MACRO) fakeram7_256x256}/' $< > $@.part
	grep -qx 'set macros {$(KEY_MACRO) fakeram7_256x256}' $@.part || { echo "grade: no macro list in $<"; exit 1; }
	mv $@.part $@
