name,figure,value
bpu,bench_cycles,4955
bpu,bench_fetch_blocks_per_cycle,1
bpu,cell_area_um2,6923.97
bpu,core_area_um2,28170
bpu,die_area_um2,29147.5
bpu,excepted_endpoints,6250
bpu,exceptions,8
bpu,hold_slack_ns,0.001048
bpu,max_delays_ns,11.111
bpu,period_ns,1.111
bpu,power_mw,97.9745
bpu,setup_slack_ns,0.012756
bpu,synth_cells,48456
bpu,timed_endpoints,23307
bpu,wire_length_um,344692
bpu_eco,bench_cycles,5139
bpu_eco,bench_fetch_blocks_per_cycle,1
bpu_eco,cell_area_um2,6923.97
bpu_eco,core_area_um2,28170
bpu_eco,die_area_um2,29147.5
bpu_eco,eco_cells_added_or_moved,0
bpu_eco,excepted_endpoints,6258
bpu_eco,exceptions,8
bpu_eco,hold_slack_ns,0.001077
bpu_eco,max_delays_ns,11.111
bpu_eco,period_ns,1.111
bpu_eco,power_mw,97.3627
bpu_eco,setup_slack_ns,0.012715
bpu_eco,synth_cells,48104
bpu_eco,timed_endpoints,23315
bpu_eco,wire_length_um,344886
