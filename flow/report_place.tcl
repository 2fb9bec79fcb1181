source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set report $::env(PLACE_REPORT)

# setup at the slow corner on placement wires
estimate_parasitics -placement
report_wns -digits 1 > $report
report_tns -digits 1 >> $report
report_checks -path_delay max -group_path_count 20 -format end -corner slow >> $report
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1 >> $report

# congestion from a global route, kept out of the database
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_report_file $::env(PLACE_CONGESTION)
estimate_parasitics -global_routing
report_wns -digits 1 >> $report
report_tns -digits 1 >> $report
