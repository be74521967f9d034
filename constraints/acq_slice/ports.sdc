# acq_slice ports

source /opt/signoff/sdc.tcl

# Set a port's budget against the clock's mean arrival at the registers
proc port_budget {way arrival delay ports} {
    set_${way}_delay {*}$arrival -max $delay $ports
    set_${way}_delay {*}$arrival -min 0.0 $ports
}

# Set drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Find the mean clock arrival
set sample_arrival [at_mean_arrival clk_sample]

# Leave the slice 25% of the period for trigger summaries and 40% for other buses
set summary_delay [expr {0.75 * $sample_period}]
set bus_delay [expr {0.60 * $sample_period}]

# Time the sample input
port_budget input $sample_arrival $bus_delay [get_ports {smp_data* smp_valid}]

# Time the reset, which the top releases from registers on clk_sample
port_budget input $sample_arrival $bus_delay [get_ports rst_n]

# Time the configuration bus and sequencer controls
port_budget input $sample_arrival $bus_delay [get_ports {cfg_valid cfg_addr* cfg_data*}]
port_budget input $sample_arrival $bus_delay [get_ports {ctl_arm ctl_segment* ctl_freeze ctl_last_offset* ctl_halt}]

# Time the trigger summaries
port_budget output $sample_arrival $summary_delay [get_ports {tu_*}]

# Time the ring tag
port_budget output $sample_arrival $bus_delay [get_ports {ring_*}]

# Time the readout port
port_budget input $sample_arrival $bus_delay [get_ports {rdo_read rdo_addr*}]
port_budget output $sample_arrival $bus_delay [get_ports {rdo_data*}]

# Give the scan chains a quarter of the period while shifting
set scan_delay [expr {$timing_mode eq "shift" ? 10.0 : $bus_delay}]
port_budget input $sample_arrival $scan_delay [get_ports {scan_in*}]
port_budget output $sample_arrival $scan_delay [get_ports {scan_out*}]

# Give scan_en and test_mode the same quarter while shifting, the one mode that leaves them free
if {$timing_mode eq "shift"} {
    port_budget input $sample_arrival 10.0 [get_ports {scan_en test_mode}]
}
