# acq_slice layout constraints

set timing_mode flow
set sdc_folder [file dirname [info script]]
source [file join $sdc_folder .. sample_grade.sdc]
set sample_period $grade_period
source [file join $sdc_folder clocks.sdc]
source [file join $sdc_folder ports.sdc]

# Leave scan_en and test_mode free, so that repair sees the shift paths. Both stay still
# around every capture, so their trees get the whole period.
port_budget input $sample_arrival 0.0 [get_ports {scan_en test_mode}]
