# polecat_acq scan shift mode

set timing_mode shift
set sdc_folder [file dirname [info script]]
source [file join $sdc_folder .. sample_grade.sdc]
set sample_period 40.0
set register_period 40.0
source [file join $sdc_folder clocks.sdc]

# Shift the chains at 25 MHz with scan enabled and test mode holding the clock gates open
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join $sdc_folder ports.sdc]
source [file join $sdc_folder crossings.sdc]
