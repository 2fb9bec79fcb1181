source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)

# the project's constraints for this corner, with the tree built
set ::clock_tree_built 1
set ::vta_timing_view 1
set ::env(VTA_ROLE) $corner
read_sdc $::env(CONSTRAINTS_SDC)

# timing view of one corner, from the extracted parasitics
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef
write_timing_model -library_name vta_$corner -cell_name vta $out/vta_$corner.lib
report_checks -path_delay min_max -format end -group_path_count 5 > $out/vta_$corner.timing.rpt

# abstract, written once
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $out/vta.lef
}
