# polecat_acq layout constraints

set timing_mode flow
set sdc_folder [file dirname [info script]]
source [file join $sdc_folder .. sample_grade.sdc]
set sample_period $grade_period
set register_period 20.0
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

# Give the test controls and the scan inputs six sample periods in layout. They change only in
# scan shift, whose clocks run at 40 ns, and sign-off times them in that mode and holds the
# controls constant in the others. At one sample period the control tree across the die to
# the slices' scan-enable networks would be sized for a timing that never occurs.
set shift_inputs [get_ports {scan_en test_mode scan_in*}]
set_multicycle_path -setup 6 -from $shift_inputs
set_multicycle_path -hold 5 -from $shift_inputs
