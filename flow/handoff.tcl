source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# hand-off func constraints of this corner
set corner $::env(HANDOFF_CORNER)
set ::vta_timing_view 1
set ::VTA_ROLE $corner
read_sdc $::env(HANDOFF_SDC)

# parasitics that sign-off extracted for this corner
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)
report_parasitic_annotation

write_timing_model -library_name vta_$corner -cell_name vta $::env(HANDOFF_LIB)
