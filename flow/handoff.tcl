source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# func constraints of this corner, with the tree built
set corner $::env(HANDOFF_CORNER)
set ::clock_tree_built 1
set ::vta_timing_view 1
set ::VTA_MODE func
set ::VTA_ROLE $corner
read_sdc $::env(CONSTRAINTS_SDC)

# parasitics that sign-off extracted for this corner
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)
report_parasitic_annotation

write_timing_model -library_name vta_$corner -cell_name vta $::env(HANDOFF_LIB)
