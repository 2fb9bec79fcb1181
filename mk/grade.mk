GRADE_DIR := $(BUILD)/grade

.PHONY: grade
grade: $(GRADE_DIR)/grade.tcl

$(GRADE_DIR)/grade.tcl: flow/grade.tcl
	tclsh flow/grade.tcl $(GRADE_DIR)
