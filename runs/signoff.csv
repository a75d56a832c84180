name,figure,value
lassen_psr,bench_commit_latency_cycles,13
lassen_psr,bench_core_cycles_per_block,11
lassen_psr,bench_core_cycles_per_block_256,15
lassen_psr,bench_min_frame_gbps,5.71
lassen_psr,cell_area_um2,12408.5
lassen_psr,core_area_um2,36175.2
lassen_psr,die_area_um2,37784
lassen_psr,excepted_endpoints,356
lassen_psr,exceptions,14
lassen_psr,hold_slack_ns,0.01434
lassen_psr,max_delays_ns,1
lassen_psr,period_ns,1
lassen_psr,power_mw,84.2478
lassen_psr,setup_slack_ns,0.008692
lassen_psr,synth_cells,86124
lassen_psr,timed_endpoints,46146
lassen_psr,wire_length_um,599148
lassen_psr_eco1,bench_commit_latency_cycles,13
lassen_psr_eco1,bench_core_cycles_per_block,11
lassen_psr_eco1,bench_core_cycles_per_block_256,15
lassen_psr_eco1,bench_min_frame_gbps,5.22
lassen_psr_eco1,cell_area_um2,12332.8
lassen_psr_eco1,core_area_um2,36175.2
lassen_psr_eco1,die_area_um2,37782.1
lassen_psr_eco1,excepted_endpoints,356
lassen_psr_eco1,exceptions,14
lassen_psr_eco1,hold_slack_ns,0.007057
lassen_psr_eco1,max_delays_ns,1
lassen_psr_eco1,period_ns,1
lassen_psr_eco1,power_mw,81.863
lassen_psr_eco1,setup_slack_ns,0.01075
lassen_psr_eco1,synth_cells,85206
lassen_psr_eco1,timed_endpoints,46094
lassen_psr_eco1,wire_length_um,600425
