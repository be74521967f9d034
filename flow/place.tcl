# Placement

source flow/common.tcl

open_stage 3_scan slow
set_dont_use $::env(DONT_USE_CELLS)

# Place for timing at the slow corner
global_placement -timing_driven -density $::env(PLACE_DENSITY)
estimate_parasitics -placement

# Buffer high fan-out nets such as scan_en, then mend setup
repair_design
repair_timing -setup -skip_pin_swap

# Drop the partial blockages of the memory pin channels, which have steered global placement.
# The detailed placer takes them for hard ones and would move every cell out of the channels.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# Legalize
detailed_placement
check_placement

# Report and save
estimate_parasitics -placement
report_cell_counts 3_place
report_stage 3_place
save_stage 3_place
write_def $build/3_place.def
