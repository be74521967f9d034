name,figure,value
acq_slice,bench_samples_per_cycle,64
acq_slice,bench_trigger_latency_cycles,9
acq_slice,cell_area_um2,223394
acq_slice,core_area_um2,649445
acq_slice,die_area_um2,661902
acq_slice,excepted_endpoints,768
acq_slice,exceptions,8
acq_slice,hold_slack_ns,0.056407
acq_slice,multicycles,3
acq_slice,period_ns,6.45
acq_slice,power_mw,25.2189
acq_slice,setup_slack_ns,0.250843
acq_slice,synth_cells,11048
acq_slice,timed_endpoints,14839
acq_slice,wire_length_um,1.01493e+06
polecat_acq,bench_samples_per_cycle,64
polecat_acq,bench_trigger_latency_cycles,9
polecat_acq,cell_area_um2,722474
polecat_acq,core_area_um2,4.64826e+06
polecat_acq,die_area_um2,4.68308e+06
polecat_acq,excepted_endpoints,23080
polecat_acq,exceptions,24
polecat_acq,hold_slack_ns,0.114077
polecat_acq,max_delays_ns,6.45
polecat_acq,multicycles,3
polecat_acq,period_ns,6.45
polecat_acq,power_mw,152.741
polecat_acq,sample_rate_gsps,9.92248
polecat_acq,setup_slack_ns,0.436571
polecat_acq,synth_cells,26997
polecat_acq,timed_endpoints,48930
polecat_acq,trigger_latency_spread_cycles,0
polecat_acq,wire_length_um,4.15045e+06
polecat_acq_eco,bench_samples_per_cycle,64
polecat_acq_eco,bench_trigger_latency_cycles,9
polecat_acq_eco,cell_area_um2,722474
polecat_acq_eco,core_area_um2,4.64826e+06
polecat_acq_eco,die_area_um2,4.68308e+06
polecat_acq_eco,excepted_endpoints,23098
polecat_acq_eco,exceptions,24
polecat_acq_eco,hold_slack_ns,0.114077
polecat_acq_eco,max_delays_ns,6.45
polecat_acq_eco,multicycles,3
polecat_acq_eco,period_ns,6.45
polecat_acq_eco,power_mw,152.77
polecat_acq_eco,sample_rate_gsps,9.92248
polecat_acq_eco,setup_slack_ns,0.433825
polecat_acq_eco,synth_cells,27037
polecat_acq_eco,timed_endpoints,48951
polecat_acq_eco,trigger_latency_spread_cycles,0
polecat_acq_eco,wire_length_um,4.1584e+06
