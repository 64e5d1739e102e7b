# ==================================================================
# synth_hooks.tcl  Constraint names on the synthesized netlist
# ==================================================================

source $::env(BPU_FLOW)/checks.tcl

bpu::check_sdc_matches $::env(BPU_SDC)
