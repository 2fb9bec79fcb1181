source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
