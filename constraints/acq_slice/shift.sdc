# acq_slice scan shift mode

set timing_mode shift
set sdc_folder [file dirname [info script]]
source [file join $sdc_folder .. sample_grade.sdc]
set sample_period 40.0
source [file join $sdc_folder clocks.sdc]

# Shift the chains at 25 MHz. The tester holds scan_en and test_mode at 1 while it shifts, and
# both stay free here, so that their paths from the ports are timed with the shift budget that
# the ports constraints give them.
source [file join $sdc_folder ports.sdc]
