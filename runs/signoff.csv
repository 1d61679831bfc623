name,figure,value
bpu,bench_blocks_per_kcycle,1000
bpu,bench_blocks_per_kcycle_training,800
bpu,bench_cycles,3194
bpu,bench_latency_cycles,7
bpu,cell_area_um2,7694.27
bpu,core_area_um2,34783.8
bpu,die_area_um2,36785.3
bpu,excepted_endpoints,392
bpu,exceptions,11
bpu,hold_slack_ns,0.005433
bpu,max_delays_ns,0.9
bpu,period_ns,1.0666
bpu,power_mw,68.6226
bpu,setup_slack_ns,0.156248
bpu,synth_cells,39272
bpu,timed_endpoints,47370
bpu,wire_length_um,504873
bpu_1067,bench_blocks_per_kcycle,1000
bpu_1067,bench_blocks_per_kcycle_training,800
bpu_1067,bench_cycles,3103
bpu_1067,bench_latency_cycles,7
bpu_1067,cell_area_um2,7694.27
bpu_1067,core_area_um2,34783.8
bpu_1067,die_area_um2,36785.3
bpu_1067,excepted_endpoints,392
bpu_1067,exceptions,11
bpu_1067,hold_slack_ns,0.005433
bpu_1067,max_delays_ns,0.9
bpu_1067,period_ns,0.9375
bpu_1067,power_mw,77.6829
bpu_1067,setup_slack_ns,0.027148
bpu_1067,synth_cells,39272
bpu_1067,timed_endpoints,47370
bpu_1067,wire_length_um,504873
