name,figure,value
vervet_flc,bench_ab_beats_per_kcycle,1000
vervet_flc,bench_ab_latency_cycles,12
vervet_flc,bench_ba_beats_per_kcycle,1000
vervet_flc,bench_ba_latency_cycles,15
vervet_flc,bench_idle_begin_ns,644
vervet_flc,bench_idle_end_ns,3644
vervet_flc,bench_split_a_beats_per_kcycle,1000
vervet_flc,bench_split_all_b_beats_per_kcycle,500
vervet_flc,bench_split_b_beats_per_kcycle,1000
vervet_flc,bench_split_behind_latency_cycles,23
vervet_flc,bench_split_first_latency_cycles,15
vervet_flc,bench_split_moved_latency_cycles,23
vervet_flc,bench_workload_begin_ns,48
vervet_flc,bench_workload_end_ns,3323
vervet_flc,cell_area_um2,13101
vervet_flc,core_area_um2,39959.1
vervet_flc,die_area_um2,40832.7
vervet_flc,excepted_endpoints,6477
vervet_flc,exceptions,13
vervet_flc,hold_slack_ns,0.004566
vervet_flc,max_delays_ns,1
vervet_flc,period_ns,1
vervet_flc,power_mw,188.11
vervet_flc,setup_slack_ns,0.003985
vervet_flc,synth_cells,92445
vervet_flc,timed_endpoints,30800
vervet_flc,wire_length_um,930310
