source $::env(FLOW_SCRIPTS)/util.tcl

# setup repair on placement wires, ahead of the clock tree
estimate_parasitics -placement
puts "place repair: before"
report_wns
report_tns
puts "place repair: failing ends [sta::endpoint_violation_count max]"
write_db $::env(RESULTS_DIR)/3_5_place_start.odb
if { $::env(PLACE_REPAIR_SIZING_FIRST) } {
  # Sizing alone, and buffers only where ends still miss. After a sizing pass
  # that has met timing, the buffering pass added 6,000 to 7,000 buffers for
  # slack that the later repairs do not need.
  repair_timing -setup -repair_tns 100 -sequence size,swap,vt_swap
  if { [worst_slack -max] < 0 } {
    repair_timing -setup -repair_tns 100 -few_cells
  }
} else {
  repair_timing -setup -repair_tns 100
}
detailed_placement
check_placement
estimate_parasitics -placement
puts "place repair: after"
report_wns
report_tns

# cells added since the grid was built join the supplies
global_connect
source $::env(FLOW_SCRIPTS)/check_supply.tcl
