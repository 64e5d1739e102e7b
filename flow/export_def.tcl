# ==================================================================
# export_def.tcl  Placed design as DEF for the project's checks
# ==================================================================

read_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(RESULTS_DIR)/3_place.def
