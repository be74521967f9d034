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

# Segment table read
# The memories' clock to output takes nearly a whole period at the slow corner, so their
# DOUT is captured on the second edge after the read. seg_table allows no access on the
# edge in between and none while scan_en is high, in logic at the macros, which keeps the
# two cycles true in every mode and at any gap between shift and capture. Its assertions
# check the spacing in every bench run.
set table_memories [get_cells {u_seg_table.u_entry_sram.u_macro u_seg_table.u_timestamp_sram.u_macro}]
set table_captures [get_cells {u_seg_table.read_entry* u_seg_table.read_timestamp*}]
set_multicycle_path -setup 2 -from $table_memories -to $table_captures
set_multicycle_path -hold 1 -from $table_memories -to $table_captures
