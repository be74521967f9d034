# polecat_acq scan capture mode

set timing_mode capture
set sdc_folder [file dirname [info script]]
source [file join $sdc_folder .. sample_grade.sdc]
set sample_period $grade_period
set register_period 20.0
source [file join $sdc_folder clocks.sdc]

# Capture at speed, with the scan muxes taking functional data and test mode holding the
# clock gates open and passing the reset ports straight through
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join $sdc_folder ports.sdc]
source [file join $sdc_folder crossings.sdc]

# Cut the scan inputs of chains 0 to 15 from the slices' scan_in pins. scan_en at 0 holds the
# scan mux of every slice register on its functional input, but the cells' scan data checks
# carry no condition on the scan enable, so the slice view still times these pins. Flat
# timing checks that the ports reach only scan data inputs whose enable is held at 0.
set slice_scan_in {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend slice_scan_in "scan_in\[$chain\]"
}
set_false_path -from [get_ports $slice_scan_in] -to [get_pins {u_slice_*/scan_in*}]
