name,figure,value
jcr,bench_cycles,6909
jcr,bench_latency_cycles,10
jcr,bench_workload_cycles,3066
jcr,bench_workload_end_ns,4830
jcr,bench_workload_samples,12264
jcr,bench_workload_start_ns,2638
jcr,cell_area_um2,8653.61
jcr,core_area_um2,39295.3
jcr,die_area_um2,40209
jcr,excepted_endpoints,292
jcr,exceptions,11
jcr,hold_slack_ns,0.012365
jcr,max_delays_ns,15.7092
jcr,period_ns,0.7092
jcr,power_mw,139.059
jcr,samples_per_cycle,4
jcr,setup_slack_ns,0.028778
jcr,synth_cells,47639
jcr,timed_endpoints,40640
jcr,wire_length_um,612956
