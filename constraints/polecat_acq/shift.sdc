# polecat_acq scan shift mode

set timing_mode shift
set sdc_folder [file dirname [info script]]
source [file join $sdc_folder .. sample_grade.sdc]
set sample_period 40.0
set register_period 40.0
source [file join $sdc_folder clocks.sdc]

# Shift the chains at 25 MHz. The tester holds scan_en and test_mode at 1 while it shifts, and
# both stay free here, so that their paths from the ports are timed with the shift budget that
# the ports constraints give them.
source [file join $sdc_folder ports.sdc]
source [file join $sdc_folder crossings.sdc]

# Give scan_en and test_mode the scan chains' 10 ns against each clock, since each reaches
# registers of both
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$sample_arrival -max 10.0 $test_controls
set_input_delay {*}$sample_arrival -min 0.0 $test_controls
set_input_delay {*}$register_arrival -max 10.0 -add_delay $test_controls
set_input_delay {*}$register_arrival -min 0.0 -add_delay $test_controls

# Time each register only against the budget of its own clock: the two clocks have no fixed
# phase, and the controls never change in functional operation
set_false_path -from [get_clocks clk_sample] -through $test_controls -to [get_clocks clk_reg]
set_false_path -from [get_clocks clk_reg] -through $test_controls -to [get_clocks clk_sample]
