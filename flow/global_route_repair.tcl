source $::env(FLOW_SCRIPTS)/report_stage.tcl
# a layout whose routes wind through crowded rows keeps more of the
# transition limit in hand than the estimate of global routes shows
if { $::env(GRT_SLEW_MARGIN) ne "" } {
  set ::env(SLEW_MARGIN) $::env(GRT_SLEW_MARGIN)
}

# timing repair on global routes takes out or shrinks repeaters on a few long
# nets, so the transition and load limits are repaired once more, the setup
# that this costs is taken back without undoing it, the limits are repaired
# again where that repair broke them, and the nets that changed are routed
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_helper
repair_timing_helper -setup -skip_buffer_removal -skip_size_down
repair_design_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_limits.rpt

# timing on global routes, judged before detailed routing
estimate_parasitics -global_routing
report_stage "global route"
