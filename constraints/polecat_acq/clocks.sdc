# polecat_acq clocks

# Create the sample clock
create_clock -name clk_sample -period $sample_period [get_ports clk_sample]
set_clock_uncertainty -setup 0.2 [get_clocks clk_sample]
set_clock_uncertainty -hold 0.05 [get_clocks clk_sample]

# Create the register clock
create_clock -name clk_reg -period $register_period [get_ports clk_reg]
set_clock_uncertainty -setup 0.2 [get_clocks clk_reg]
set_clock_uncertainty -hold 0.05 [get_clocks clk_reg]

# Read the long-life grade
source [file join $sdc_folder .. .. build grade grade.sdc]
