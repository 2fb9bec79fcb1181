source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPTS)/util.tcl
source $::env(FLOW_SCRIPTS)/corner_modes.tcl

# a saved stage of the results folder under study, which need not be the flow's own
set ::env(RESULTS_DIR) $::env(HOLD_RESULTS)
load_design $::env(HOLD_STAGE).odb $::env(HOLD_STAGE).sdc
time_corners_apart

# wires as the repair saw them at that stage, or extracted from the routed layout
if { $::env(HOLD_SPEF) ne "" } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(HOLD_SPEF)
  }
} elseif { [string match 5_1_grt* $::env(HOLD_STAGE)] } {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# worst hold slack of every endpoint at each corner, in ps
set channel [open $::env(HOLD_SLACK_FILE) w]
foreach corner $::env(CORNERS) {
  set count 0
  foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 10000000 -endpoint_path_count 1] {
    puts $channel [list $corner [get_full_name [get_property $path endpoint]] [format %.2f [get_property $path slack]]]
    incr count
  }
  puts "hold slack: $corner, $count endpoints"
}
close $channel
