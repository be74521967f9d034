# Fill and final views

source flow/common.tcl

set ::clock_tree_built 1
open_stage 5_antenna {slow fast}
set_propagated_clock [all_clocks]

# Fill the rows, with plain fill cells alone since the kit's decap cells break rule M1.b
filler_placement $::env(FILL_CELLS)
check_placement

# Join the supply pins of every cell, fill and diodes included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Save the database and the DEF, which sign-off reads, before extraction
save_stage 6_final
write_def $build/6_final.def
write_verilog -remove_cells $::env(FILL_CELLS) $build/6_final.v

# Time the extracted wires
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES) -for_timing
report_cell_counts 6_final
report_stage 6_final
