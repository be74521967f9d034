name,figure,value
acq_slice,bench_samples_per_cycle,64
acq_slice,bench_trigger_latency_cycles,9
acq_slice,cell_area_um2,235743
acq_slice,core_area_um2,649445
acq_slice,die_area_um2,661902
acq_slice,excepted_endpoints,768
acq_slice,exceptions,6
acq_slice,hold_slack_ns,0.134921
acq_slice,multicycles,3
acq_slice,period_ns,6.45
acq_slice,power_mw,18.4069
acq_slice,setup_slack_ns,0.529921
acq_slice,synth_cells,11664
acq_slice,timed_endpoints,16529
acq_slice,wire_length_um,1.00831e+06
acq_slice_175,bench_samples_per_cycle,64
acq_slice_175,bench_trigger_latency_cycles,9
acq_slice_175,cell_area_um2,235743
acq_slice_175,core_area_um2,649445
acq_slice_175,die_area_um2,661902
acq_slice_175,excepted_endpoints,768
acq_slice_175,exceptions,6
acq_slice_175,hold_slack_ns,0.134921
acq_slice_175,multicycles,3
acq_slice_175,period_ns,5.714
acq_slice_175,power_mw,20.644
acq_slice_175,setup_slack_ns,0.235521
acq_slice_175,synth_cells,11664
acq_slice_175,timed_endpoints,16529
acq_slice_175,wire_length_um,1.00831e+06
polecat_acq,bench_samples_per_cycle,64
polecat_acq,bench_trigger_latency_cycles,9
polecat_acq,cell_area_um2,762835
polecat_acq,core_area_um2,4.64826e+06
polecat_acq,die_area_um2,4.68308e+06
polecat_acq,excepted_endpoints,24398
polecat_acq,exceptions,24
polecat_acq,hold_slack_ns,0.110677
polecat_acq,max_delays_ns,6.45
polecat_acq,multicycles,3
polecat_acq,period_ns,6.45
polecat_acq,power_mw,119.108
polecat_acq,sample_rate_gsps,9.92248
polecat_acq,setup_slack_ns,0.921309
polecat_acq,synth_cells,27446
polecat_acq,timed_endpoints,57519
polecat_acq,trigger_latency_spread_cycles,0
polecat_acq,wire_length_um,4.23203e+06
polecat_acq_175,bench_samples_per_cycle,64
polecat_acq_175,bench_trigger_latency_cycles,9
polecat_acq_175,cell_area_um2,762835
polecat_acq_175,core_area_um2,4.64826e+06
polecat_acq_175,die_area_um2,4.68308e+06
polecat_acq_175,excepted_endpoints,24398
polecat_acq_175,exceptions,24
polecat_acq_175,hold_slack_ns,0.110677
polecat_acq_175,max_delays_ns,5.714
polecat_acq_175,multicycles,3
polecat_acq_175,period_ns,5.714
polecat_acq_175,power_mw,133.54
polecat_acq_175,sample_rate_gsps,11.2006
polecat_acq_175,setup_slack_ns,0.18531
polecat_acq_175,synth_cells,27446
polecat_acq_175,timed_endpoints,57519
polecat_acq_175,trigger_latency_spread_cycles,0
polecat_acq_175,wire_length_um,4.23203e+06
