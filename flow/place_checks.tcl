# ==================================================================
# place_checks.tcl  Constraints, macros and supplies after placement
# ==================================================================

source $::env(BPU_FLOW)/checks.tcl

# Buffers added by placement repair have no supply yet
global_connect

bpu::check_sdc_matches $::env(BPU_SDC)
bpu::check_constrained
bpu::check_macros
bpu::check_supplies
