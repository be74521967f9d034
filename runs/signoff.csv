name,figure,value
acq_slice,bench_samples_per_cycle,64
acq_slice,bench_trigger_latency_cycles,9
acq_slice,cell_area_um2,215649
acq_slice,core_area_um2,651591
acq_slice,die_area_um2,663951
acq_slice,excepted_endpoints,768
acq_slice,exceptions,8
acq_slice,hold_slack_ns,0.12416
acq_slice,multicycles,3
acq_slice,period_ns,6.45
acq_slice,power_mw,25.0424
acq_slice,setup_slack_ns,0.378136
acq_slice,synth_cells,11190
acq_slice,timed_endpoints,15012
acq_slice,wire_length_um,912213
polecat_acq,bench_samples_per_cycle,64
polecat_acq,bench_trigger_latency_cycles,9
polecat_acq,cell_area_um2,701745
polecat_acq,core_area_um2,6.08342e+06
polecat_acq,die_area_um2,6.12325e+06
polecat_acq,excepted_endpoints,22724
polecat_acq,exceptions,22
polecat_acq,hold_slack_ns,0.113738
polecat_acq,max_delays_ns,6.45
polecat_acq,multicycles,3
polecat_acq,period_ns,6.45
polecat_acq,power_mw,151.3
polecat_acq,sample_rate_gsps,9.92248
polecat_acq,setup_slack_ns,0.167883
polecat_acq,synth_cells,26848
polecat_acq,timed_endpoints,48322
polecat_acq,trigger_latency_spread_cycles,0
polecat_acq,wire_length_um,4.59384e+06
