# polecat_acq ports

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
set register_arrival [at_mean_arrival clk_reg]

# Give ports without a budget of their own 40% of their clock's period
set shifting [expr {$timing_mode eq "shift"}]
set sample_share [expr {0.40 * $sample_period}]
set register_share [expr {0.40 * $register_period}]

# Time the converter buses
port_budget input $sample_arrival [expr {$shifting ? $sample_share : 2.6}] [get_ports {adc*}]

# Time trigger-out
port_budget output $sample_arrival [expr {$shifting ? $sample_share : 3.2}] [get_ports {trig_*}]

# Time the readout stream
set readout_delay [expr {$shifting ? $sample_share : 2.9}]
port_budget input $sample_arrival $readout_delay [get_ports rd_ready]
port_budget output $sample_arrival $readout_delay [get_ports {rd_data* rd_valid rd_last}]

# Time the register port
set register_delay [expr {$shifting ? $register_share : 10.0}]
port_budget input $register_arrival $register_delay [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
port_budget output $register_arrival $register_delay [get_ports {reg_ack reg_rdata*}]

# Time the scan chains, with 0 to 15 in the slices, 16 to 18 on clk_sample and 19 on clk_reg
set register_chain 19
set sample_scan_in {}
set sample_scan_out {}
for {set chain 0} {$chain < 20} {incr chain} {
    if {$chain != $register_chain} {
        lappend sample_scan_in "scan_in\[$chain\]"
        lappend sample_scan_out "scan_out\[$chain\]"
    }
}
set scan_sample_delay [expr {$shifting ? 10.0 : $sample_share}]
set scan_register_delay [expr {$shifting ? 10.0 : $register_share}]
port_budget input $sample_arrival $scan_sample_delay [get_ports $sample_scan_in]
port_budget output $sample_arrival $scan_sample_delay [get_ports $sample_scan_out]
port_budget input $register_arrival $scan_register_delay [get_ports "scan_in\[$register_chain\]"]
port_budget output $register_arrival $scan_register_delay [get_ports "scan_out\[$register_chain\]"]

# Both resets assert at once and release through their synchronizers (or straight from the
# port in test mode), so bound each raw port to one functional sample period of the grade, in
# every mode, and skip removal.
set_max_delay $grade_period -ignore_clock_latency -from [get_ports {rst_sample_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_sample_n rst_reg_n}]
