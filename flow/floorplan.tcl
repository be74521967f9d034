# Floorplan

source flow/common.tcl

read_views
read_corner slow
read_verilog $build/1_synth.v
link_design $level
read_constraints

# Size the outline from the netlist unless it is fixed
set site_width  0.48
set row_height  3.78
set track_pitch_x 0.48
set track_pitch_y 0.42
set margin      $::env(CORE_MARGIN)
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
if {$::env(DIE_SIZE) ne ""} {
  lassign $::env(DIE_SIZE) die_width die_height
} elseif {$::env(SLICE_MASTER) ne ""} {
  source flow/outline_top.tcl
} else {
  source flow/outline_slice.tcl
}
set core_lx [expr {ceil($margin / $site_width) * $site_width}]
set core_ly [expr {ceil($margin / $row_height) * $row_height}]
set core_ux [expr {$die_width - $core_lx}]
set core_uy [expr {$die_height - $core_ly}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy] -site CoreSite

# Lay the lower tracks on the cells' grid, which the technology's pitches miss
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Place macros and pins of this level
source flow/floorplan_$level.tcl

# Cut the rows under the macros and their halos
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO_Y)

report_cell_counts floorplan
report_design_area
save_stage 2_floorplan
