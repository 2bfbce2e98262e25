name,figure,value
jcr,bench_cycles,6909
jcr,bench_latency_cycles,10
jcr,bench_workload_cycles,3066
jcr,bench_workload_end_ns,4830
jcr,bench_workload_samples,12264
jcr,bench_workload_start_ns,2638
jcr,cell_area_um2,8807.53
jcr,core_area_um2,39295.3
jcr,die_area_um2,40209
jcr,excepted_endpoints,292
jcr,exceptions,11
jcr,hold_slack_ns,0.013157
jcr,max_delays_ns,15.7092
jcr,period_ns,0.7092
jcr,power_mw,140.623
jcr,samples_per_cycle,4
jcr,setup_slack_ns,0.046227
jcr,synth_cells,49681
jcr,timed_endpoints,38496
jcr,wire_length_um,595744
jcr_1600,bench_cycles,6909
jcr_1600,bench_latency_cycles,10
jcr_1600,bench_workload_cycles,3066
jcr_1600,bench_workload_end_ns,4830
jcr_1600,bench_workload_samples,12264
jcr_1600,bench_workload_start_ns,2638
jcr_1600,cell_area_um2,8807.53
jcr_1600,core_area_um2,39295.3
jcr_1600,die_area_um2,40209
jcr_1600,excepted_endpoints,292
jcr_1600,exceptions,11
jcr_1600,hold_slack_ns,0.013157
jcr_1600,max_delays_ns,15.7092
jcr_1600,period_ns,0.625
jcr_1600,power_mw,159.263
jcr_1600,samples_per_cycle,4
jcr_1600,setup_slack_ns,0.023526
jcr_1600,synth_cells,49681
jcr_1600,timed_endpoints,38496
jcr_1600,wire_length_um,595744
jcr_1600_eco1,bench_cycles,6909
jcr_1600_eco1,bench_latency_cycles,10
jcr_1600_eco1,bench_workload_cycles,3066
jcr_1600_eco1,bench_workload_end_ns,4830
jcr_1600_eco1,bench_workload_samples,12264
jcr_1600_eco1,bench_workload_start_ns,2638
jcr_1600_eco1,cell_area_um2,8890.07
jcr_1600_eco1,core_area_um2,39295.3
jcr_1600_eco1,die_area_um2,40209
jcr_1600_eco1,excepted_endpoints,292
jcr_1600_eco1,exceptions,11
jcr_1600_eco1,hold_slack_ns,0.012936
jcr_1600_eco1,max_delays_ns,15.7092
jcr_1600_eco1,period_ns,0.625
jcr_1600_eco1,power_mw,159.304
jcr_1600_eco1,samples_per_cycle,4
jcr_1600_eco1,setup_slack_ns,0.023472
jcr_1600_eco1,synth_cells,49645
jcr_1600_eco1,timed_endpoints,38524
jcr_1600_eco1,wire_length_um,597684
jcr_1600_eco2,bench_cycles,6909
jcr_1600_eco2,bench_latency_cycles,10
jcr_1600_eco2,bench_workload_cycles,3066
jcr_1600_eco2,bench_workload_end_ns,4830
jcr_1600_eco2,bench_workload_samples,12264
jcr_1600_eco2,bench_workload_start_ns,2638
jcr_1600_eco2,cell_area_um2,8890.07
jcr_1600_eco2,core_area_um2,39295.3
jcr_1600_eco2,die_area_um2,40209
jcr_1600_eco2,excepted_endpoints,292
jcr_1600_eco2,exceptions,11
jcr_1600_eco2,hold_slack_ns,0.012936
jcr_1600_eco2,max_delays_ns,15.7092
jcr_1600_eco2,period_ns,0.625
jcr_1600_eco2,power_mw,159.309
jcr_1600_eco2,samples_per_cycle,4
jcr_1600_eco2,setup_slack_ns,0.022741
jcr_1600_eco2,synth_cells,49445
jcr_1600_eco2,timed_endpoints,38528
jcr_1600_eco2,wire_length_um,597971
jcr_compact,bench_cycles,6909
jcr_compact,bench_latency_cycles,10
jcr_compact,bench_workload_cycles,3066
jcr_compact,bench_workload_end_ns,4830
jcr_compact,bench_workload_samples,12264
jcr_compact,bench_workload_start_ns,2638
jcr_compact,cell_area_um2,8512.69
jcr_compact,core_area_um2,35292.3
jcr_compact,die_area_um2,36159
jcr_compact,die_aspect,2
jcr_compact,excepted_endpoints,292
jcr_compact,exceptions,11
jcr_compact,hold_slack_ns,0.012344
jcr_compact,max_delays_ns,15.7092
jcr_compact,period_ns,0.7092
jcr_compact,power_mw,138.511
jcr_compact,samples_per_cycle,4
jcr_compact,setup_slack_ns,0.034725
jcr_compact,synth_cells,48646
jcr_compact,timed_endpoints,38528
jcr_compact,wire_length_um,522121
jcr_eco1,bench_cycles,6909
jcr_eco1,bench_latency_cycles,10
jcr_eco1,bench_workload_cycles,3066
jcr_eco1,bench_workload_end_ns,4830
jcr_eco1,bench_workload_samples,12264
jcr_eco1,bench_workload_start_ns,2638
jcr_eco1,cell_area_um2,8890.07
jcr_eco1,core_area_um2,39295.3
jcr_eco1,die_area_um2,40209
jcr_eco1,excepted_endpoints,292
jcr_eco1,exceptions,11
jcr_eco1,hold_slack_ns,0.012936
jcr_eco1,max_delays_ns,15.7092
jcr_eco1,period_ns,0.7092
jcr_eco1,power_mw,140.659
jcr_eco1,samples_per_cycle,4
jcr_eco1,setup_slack_ns,0.045803
jcr_eco1,synth_cells,49645
jcr_eco1,timed_endpoints,38524
jcr_eco1,wire_length_um,597684
jcr_eco2,bench_cycles,6909
jcr_eco2,bench_latency_cycles,10
jcr_eco2,bench_workload_cycles,3066
jcr_eco2,bench_workload_end_ns,4830
jcr_eco2,bench_workload_samples,12264
jcr_eco2,bench_workload_start_ns,2638
jcr_eco2,cell_area_um2,8890.07
jcr_eco2,core_area_um2,39295.3
jcr_eco2,die_area_um2,40209
jcr_eco2,excepted_endpoints,292
jcr_eco2,exceptions,11
jcr_eco2,hold_slack_ns,0.012936
jcr_eco2,max_delays_ns,15.7092
jcr_eco2,period_ns,0.7092
jcr_eco2,power_mw,140.663
jcr_eco2,samples_per_cycle,4
jcr_eco2,setup_slack_ns,0.04348
jcr_eco2,synth_cells,49445
jcr_eco2,timed_endpoints,38528
jcr_eco2,wire_length_um,597971
jcr_compact_lp,bench_cycles,6909
jcr_compact_lp,bench_latency_cycles,10
jcr_compact_lp,bench_workload_cycles,3066
jcr_compact_lp,bench_workload_end_ns,4830
jcr_compact_lp,bench_workload_samples,12264
jcr_compact_lp,bench_workload_start_ns,2638
jcr_compact_lp,cell_area_um2,8517.48
jcr_compact_lp,core_area_um2,35292.3
jcr_compact_lp,die_area_um2,36159
jcr_compact_lp,die_aspect,2
jcr_compact_lp,excepted_endpoints,292
jcr_compact_lp,exceptions,11
jcr_compact_lp,hold_slack_ns,0.01232
jcr_compact_lp,max_delays_ns,15.7092
jcr_compact_lp,period_ns,0.7092
jcr_compact_lp,power_mw,104.141
jcr_compact_lp,samples_per_cycle,4
jcr_compact_lp,setup_slack_ns,0.034725
jcr_compact_lp,synth_cells,48608
jcr_compact_lp,timed_endpoints,38568
jcr_compact_lp,wire_length_um,523784
