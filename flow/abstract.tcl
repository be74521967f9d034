# Timing and layout views of a level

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

# Time the routed wires of this corner as sign-off extracts them, from the DEF with the kit's
# via resistance, which the platform's wire settings above replace with a tenth of it
read_spef $build/6_final_$corner.spef
report_clock_latency -digits 3

# Write the view with the grade's derates set. The timer puts them into the setup, hold and
# pulse-width checks, and leaves the delay arcs to the outputs underated, so that the parent's
# own derate counts them once.
set views [expr {[info exists ::env(ABSTRACT_DIR)] ? $::env(ABSTRACT_DIR) : "$build/abstract"}]
file mkdir $views
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
