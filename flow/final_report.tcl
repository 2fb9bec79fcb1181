source $::env(FLOW_SCRIPTS)/report_stage.tcl
source $::env(FLOW_SCRIPTS)/report_clock_layers.tcl
source [grade_file]
source $::env(FLOW_SCRIPTS)/corner_modes.tcl
time_corners_apart

# the extracted parasitics for each corner, since one read serves only the
# first and leaves fast-corner hold a few ps off
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
report_stage "final"
report_bank_timing "final"

report_clock_layers $::env(REPORTS_DIR)/clock_layers.rpt $grade(clock_layers) $::env(CLOCK_PIN_ACCESS_REACH)
