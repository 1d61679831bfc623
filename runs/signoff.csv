name,figure,value
bpu,bench_blocks_per_kcycle,1000
bpu,bench_blocks_per_kcycle_training,800
bpu,bench_cycles,3254
bpu,bench_latency_cycles,7
bpu,cell_area_um2,7666.35
bpu,core_area_um2,34783.8
bpu,die_area_um2,36785.3
bpu,excepted_endpoints,392
bpu,exceptions,11
bpu,hold_slack_ns,0.009922
bpu,max_delays_ns,1
bpu,period_ns,1.0666
bpu,power_mw,68.5572
bpu,setup_slack_ns,0.07115
bpu,synth_cells,39190
bpu,timed_endpoints,47370
bpu,wire_length_um,494413
bpu_rel12,bench_blocks_per_kcycle,1000
bpu_rel12,bench_blocks_per_kcycle_training,800
bpu_rel12,bench_cycles,3194
bpu_rel12,bench_latency_cycles,7
bpu_rel12,cell_area_um2,7666.35
bpu_rel12,core_area_um2,34783.8
bpu_rel12,die_area_um2,36785.3
bpu_rel12,excepted_endpoints,392
bpu_rel12,exceptions,11
bpu_rel12,hold_slack_ns,0.009922
bpu_rel12,max_delays_ns,1
bpu_rel12,period_ns,1.0666
bpu_rel12,power_mw,68.538
bpu_rel12,setup_slack_ns,0.071218
bpu_rel12,synth_cells,39099
bpu_rel12,timed_endpoints,47370
bpu_rel12,wire_length_um,494656
