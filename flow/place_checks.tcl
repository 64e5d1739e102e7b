# ==================================================================
# place_checks.tcl  Constraints and macros on the placed design
# ==================================================================

source $::env(BPU_FLOW)/checks.tcl

bpu::check_sdc_matches $::env(BPU_SDC)
bpu::check_constrained
bpu::check_macros
bpu::check_supplies
