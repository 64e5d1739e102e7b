# ==================================================================
# floorplan_checks.tcl  Macro legality and supplies after the grid
# ==================================================================

source $::env(BPU_FLOW)/checks.tcl

bpu::check_macros
bpu::check_supplies floorplan
