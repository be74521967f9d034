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
