name,figure,value
jcr,bench_cycles,6909
jcr,bench_latency_cycles,10
jcr,bench_workload_cycles,3066
jcr,bench_workload_end_ns,4830
jcr,bench_workload_samples,12264
jcr,bench_workload_start_ns,2638
jcr,cell_area_um2,8868.07
jcr,core_area_um2,39295.3
jcr,die_area_um2,40209
jcr,excepted_endpoints,292
jcr,exceptions,11
jcr,hold_slack_ns,0.012823
jcr,max_delays_ns,15.7092
jcr,period_ns,0.7092
jcr,power_mw,140.711
jcr,samples_per_cycle,4
jcr,setup_slack_ns,0.056091
jcr,synth_cells,49745
jcr,timed_endpoints,38496
jcr,wire_length_um,600620
jcr_1600,bench_cycles,6909
jcr_1600,bench_latency_cycles,10
jcr_1600,bench_workload_cycles,3066
jcr_1600,bench_workload_end_ns,4830
jcr_1600,bench_workload_samples,12264
jcr_1600,bench_workload_start_ns,2638
jcr_1600,cell_area_um2,8868.07
jcr_1600,core_area_um2,39295.3
jcr_1600,die_area_um2,40209
jcr_1600,excepted_endpoints,292
jcr_1600,exceptions,11
jcr_1600,hold_slack_ns,0.012823
jcr_1600,max_delays_ns,15.7092
jcr_1600,period_ns,0.625
jcr_1600,power_mw,159.362
jcr_1600,samples_per_cycle,4
jcr_1600,setup_slack_ns,0.038293
jcr_1600,synth_cells,49745
jcr_1600,timed_endpoints,38496
jcr_1600,wire_length_um,600620
jcr_1600_eco1,bench_cycles,6909
jcr_1600_eco1,bench_latency_cycles,10
jcr_1600_eco1,bench_workload_cycles,3066
jcr_1600_eco1,bench_workload_end_ns,4830
jcr_1600_eco1,bench_workload_samples,12264
jcr_1600_eco1,bench_workload_start_ns,2638
jcr_1600_eco1,cell_area_um2,8955.93
jcr_1600_eco1,core_area_um2,39295.3
jcr_1600_eco1,die_area_um2,40209
jcr_1600_eco1,excepted_endpoints,292
jcr_1600_eco1,exceptions,11
jcr_1600_eco1,hold_slack_ns,0.004685
jcr_1600_eco1,max_delays_ns,15.7092
jcr_1600_eco1,period_ns,0.625
jcr_1600_eco1,power_mw,159.39
jcr_1600_eco1,samples_per_cycle,4
jcr_1600_eco1,setup_slack_ns,0.038308
jcr_1600_eco1,synth_cells,49570
jcr_1600_eco1,timed_endpoints,38524
jcr_1600_eco1,wire_length_um,602375
jcr_1600_eco2,bench_cycles,6909
jcr_1600_eco2,bench_latency_cycles,10
jcr_1600_eco2,bench_workload_cycles,3066
jcr_1600_eco2,bench_workload_end_ns,4830
jcr_1600_eco2,bench_workload_samples,12264
jcr_1600_eco2,bench_workload_start_ns,2638
jcr_1600_eco2,cell_area_um2,8955.93
jcr_1600_eco2,core_area_um2,39295.3
jcr_1600_eco2,die_area_um2,40209
jcr_1600_eco2,excepted_endpoints,292
jcr_1600_eco2,exceptions,11
jcr_1600_eco2,hold_slack_ns,0.004685
jcr_1600_eco2,max_delays_ns,15.7092
jcr_1600_eco2,period_ns,0.625
jcr_1600_eco2,power_mw,159.395
jcr_1600_eco2,samples_per_cycle,4
jcr_1600_eco2,setup_slack_ns,0.038309
jcr_1600_eco2,synth_cells,49491
jcr_1600_eco2,timed_endpoints,38528
jcr_1600_eco2,wire_length_um,602755
jcr_compact,bench_cycles,6909
jcr_compact,bench_latency_cycles,10
jcr_compact,bench_workload_cycles,3066
jcr_compact,bench_workload_end_ns,4830
jcr_compact,bench_workload_samples,12264
jcr_compact,bench_workload_start_ns,2638
jcr_compact,cell_area_um2,8745.55
jcr_compact,core_area_um2,35292.3
jcr_compact,die_area_um2,36159
jcr_compact,die_aspect,2
jcr_compact,excepted_endpoints,292
jcr_compact,exceptions,11
jcr_compact,hold_slack_ns,0.012733
jcr_compact,max_delays_ns,15.7092
jcr_compact,period_ns,0.7092
jcr_compact,power_mw,139.015
jcr_compact,samples_per_cycle,4
jcr_compact,setup_slack_ns,0.034291
jcr_compact,synth_cells,49105
jcr_compact,timed_endpoints,38528
jcr_compact,wire_length_um,538903
jcr_eco1,bench_cycles,6909
jcr_eco1,bench_latency_cycles,10
jcr_eco1,bench_workload_cycles,3066
jcr_eco1,bench_workload_end_ns,4830
jcr_eco1,bench_workload_samples,12264
jcr_eco1,bench_workload_start_ns,2638
jcr_eco1,cell_area_um2,8955.93
jcr_eco1,core_area_um2,39295.3
jcr_eco1,die_area_um2,40209
jcr_eco1,excepted_endpoints,292
jcr_eco1,exceptions,11
jcr_eco1,hold_slack_ns,0.004685
jcr_eco1,max_delays_ns,15.7092
jcr_eco1,period_ns,0.7092
jcr_eco1,power_mw,140.735
jcr_eco1,samples_per_cycle,4
jcr_eco1,setup_slack_ns,0.05539
jcr_eco1,synth_cells,49570
jcr_eco1,timed_endpoints,38524
jcr_eco1,wire_length_um,602375
jcr_eco2,bench_cycles,6909
jcr_eco2,bench_latency_cycles,10
jcr_eco2,bench_workload_cycles,3066
jcr_eco2,bench_workload_end_ns,4830
jcr_eco2,bench_workload_samples,12264
jcr_eco2,bench_workload_start_ns,2638
jcr_eco2,cell_area_um2,8955.93
jcr_eco2,core_area_um2,39295.3
jcr_eco2,die_area_um2,40209
jcr_eco2,excepted_endpoints,292
jcr_eco2,exceptions,11
jcr_eco2,hold_slack_ns,0.004685
jcr_eco2,max_delays_ns,15.7092
jcr_eco2,period_ns,0.7092
jcr_eco2,power_mw,140.74
jcr_eco2,samples_per_cycle,4
jcr_eco2,setup_slack_ns,0.05586
jcr_eco2,synth_cells,49491
jcr_eco2,timed_endpoints,38528
jcr_eco2,wire_length_um,602755
jcr_compact_lp,bench_cycles,6909
jcr_compact_lp,bench_latency_cycles,10
jcr_compact_lp,bench_workload_cycles,3066
jcr_compact_lp,bench_workload_end_ns,4830
jcr_compact_lp,bench_workload_samples,12264
jcr_compact_lp,bench_workload_start_ns,2638
jcr_compact_lp,cell_area_um2,8750.26
jcr_compact_lp,core_area_um2,35292.3
jcr_compact_lp,die_area_um2,36159
jcr_compact_lp,die_aspect,2
jcr_compact_lp,excepted_endpoints,292
jcr_compact_lp,exceptions,11
jcr_compact_lp,hold_slack_ns,0.011242
jcr_compact_lp,max_delays_ns,15.7092
jcr_compact_lp,period_ns,0.7092
jcr_compact_lp,power_mw,104.645
jcr_compact_lp,samples_per_cycle,4
jcr_compact_lp,setup_slack_ns,0.037326
jcr_compact_lp,synth_cells,48726
jcr_compact_lp,timed_endpoints,38568
jcr_compact_lp,wire_length_um,540614
