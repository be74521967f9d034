# polecat_acq functional mode

set timing_mode func
set sample_period 6.45
set register_period 20.0
set sdc_folder [file dirname [info script]]
source [file join $sdc_folder clocks.sdc]

# Hold scan and test off, because normal operation never uses them
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join $sdc_folder ports.sdc]
source [file join $sdc_folder crossings.sdc]
