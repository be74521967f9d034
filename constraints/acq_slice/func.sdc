# acq_slice functional mode

set timing_mode func
set sdc_folder [file dirname [info script]]
source [file join $sdc_folder .. sample_grade.sdc]
set sample_period $grade_period
source [file join $sdc_folder clocks.sdc]

# Hold scan and test off, because normal operation never uses them
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join $sdc_folder ports.sdc]
