# acq_slice scan capture mode

set timing_mode capture
set sdc_folder [file dirname [info script]]
source [file join $sdc_folder .. sample_grade.sdc]
set sample_period $grade_period
source [file join $sdc_folder clocks.sdc]

# Capture at speed, with the scan muxes taking functional data and test mode holding the
# clock gates open
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join $sdc_folder ports.sdc]
