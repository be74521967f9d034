# Slice views for the top

source flow/common.tcl

set corner $::env(ABSTRACT_CORNER)
read_corner $corner
read_db $build/6_final.odb

# Read the constraints with set_driving_cell turned off, since it names the slow library, and
# time the ports from the built tree
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_as_given
proc set_driving_cell {args} {}
read_constraints
rename set_driving_cell {}
rename set_driving_cell_as_given set_driving_cell
set_propagated_clock [all_clocks]

# Time the routed wires
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES) -for_timing
report_clock_latency -digits 3

set views $build/abstract
write_timing_model -library_name acq_slice_$corner -cell_name acq_slice $views/acq_slice_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/acq_slice.lef
}
