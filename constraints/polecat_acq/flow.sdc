# polecat_acq layout constraints

set timing_mode flow
set sample_period 6.45
set register_period 20.0
set sdc_folder [file dirname [info script]]
source [file join $sdc_folder clocks.sdc]
source [file join $sdc_folder ports.sdc]
source [file join $sdc_folder crossings.sdc]

# Leave scan_en and test_mode free, so that repair sees the shift paths. Both stay still
# around every capture, so their trees get the whole period of each clock they reach.
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$sample_arrival -max 0.0 $test_controls
set_input_delay {*}$sample_arrival -min 0.0 $test_controls
set_input_delay {*}$register_arrival -max 0.0 -add_delay $test_controls
set_input_delay {*}$register_arrival -min 0.0 -add_delay $test_controls

# Time each test control only against the clock of the registers it reaches, because the
# two clocks have no fixed phase and the controls never change in functional operation.
set_false_path -from [get_clocks clk_sample] -through $test_controls -to [get_clocks clk_reg]
set_false_path -from [get_clocks clk_reg] -through $test_controls -to [get_clocks clk_sample]
