# polecat_acq scan capture mode

set timing_mode capture
set sample_period 6.45
set register_period 20.0
set sdc_folder [file dirname [info script]]
source [file join $sdc_folder clocks.sdc]

# Capture at speed, with the scan muxes taking functional data and test mode holding the
# clock gates open and passing the reset ports straight through
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join $sdc_folder ports.sdc]
source [file join $sdc_folder crossings.sdc]
