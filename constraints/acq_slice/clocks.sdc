# acq_slice clocks

# Create the sample clock
create_clock -name clk_sample -period $sample_period [get_ports clk_sample]
set_clock_uncertainty -setup 0.2 [get_clocks clk_sample]
set_clock_uncertainty -hold 0.05 [get_clocks clk_sample]

# Read the long-life grade
source [file join $sdc_folder .. .. build grade grade.sdc]
