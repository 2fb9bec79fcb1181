GRADE_DIR := $(BUILD)/grade

# the constraints read the grade of this build, wherever BUILD points
export VTA_GRADE := $(abspath $(GRADE_DIR)/grade.tcl)

.PHONY: grade
grade: $(GRADE_DIR)/grade.tcl

$(GRADE_DIR)/grade.tcl: flow/grade.tcl
	tclsh flow/grade.tcl $(GRADE_DIR)
