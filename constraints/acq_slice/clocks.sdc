# acq_slice clocks

# Create the sample clock
create_clock -name clk_sample -period $sample_period [get_ports clk_sample]
set_clock_uncertainty -setup 0.2 [get_clocks clk_sample]
set_clock_uncertainty -hold 0.05 [get_clocks clk_sample]

# Read the long-life grade
source [file join $sdc_folder .. .. build grade grade.sdc]

# Ring read
# The ring SRAMs' DOUT settles only near the end of the period at the slow corner, so it is
# taken into rdo_data on the second edge after the read. slice_memory blocks in logic any
# access on the edge in between and any access while scan_en is high, which keeps the two
# cycles true in every mode and at any gap between shift and capture. Its assertions check
# the spacing in every bench run.
set ring_memories [get_cells {u_memory.g_sram*.u_sram.u_macro}]
set ring_captures [get_cells {u_memory.rdo_data*}]
set_multicycle_path -setup 2 -from $ring_memories -to $ring_captures
set_multicycle_path -hold 1 -from $ring_memories -to $ring_captures
