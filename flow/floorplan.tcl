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
set margin      $::env(CORE_MARGIN)
if {$::env(DIE_SIZE) ne ""} {
  lassign $::env(DIE_SIZE) die_width die_height
} elseif {$::env(SLICE_MASTER) ne ""} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set slice [[ord::get_db] findMaster $::env(SLICE_MASTER)]
  set slice_height [expr {double([$slice getHeight]) / $dbu}]
  set height [expr {$::env(SOUTH_BAND) + $slice_height + $::env(NORTH_BAND)}]
  set die_height [expr {ceil($height / $row_height) * $row_height}]
  set die_width  [expr {ceil($die_height * $::env(DIE_ASPECT_RATIO) / $site_width) * $site_width}]
  puts "floorplan: outline [format %.2f $die_width] x [format %.2f $die_height] um from the slice and the bands"
} else {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set cell_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set core_area [expr {$cell_area / ($::env(CORE_UTILIZATION) / 100.0)}]
  set core_width  [expr {sqrt($core_area / $::env(CORE_ASPECT_RATIO))}]
  set core_height [expr {$core_width * $::env(CORE_ASPECT_RATIO)}]
  puts "floorplan: cells and macros [format %.0f $cell_area] um2, core [format %.2f $core_width] x [format %.2f $core_height] um at $::env(CORE_UTILIZATION)%"

  # Grow the core, keeping its shape, where the memory column or the north pins need more room
  set sram [[ord::get_db] findMaster $::env(SRAM_MASTER)]
  set sram_width  [expr {double([$sram getWidth]) / $dbu}]
  set sram_height [expr {double([$sram getHeight]) / $dbu}]
  set column [expr {4 * $sram_height + 2 * $::env(SRAM_PIN_CHANNEL) + $::env(SRAM_PAIR_GAP)}]
  set least_height [expr {2 * ($::env(SRAM_NORTH_CLEARANCE) + $column)}]
  set north_pins [llength [ordered_ports $::env(PINS_NORTH)]]
  set least_width [expr {$sram_width + $::env(MACRO_HALO) + $north_pins * $::env(PIN_PITCH_MIN)}]
  set scale [expr {max(1.0, $least_height / $core_height, $least_width / $core_width)}]
  if {$scale > 1.0} {
    set core_width  [expr {$core_width * $scale}]
    set core_height [expr {$core_height * $scale}]
    puts "floorplan: core grown to [format %.2f $core_width] x [format %.2f $core_height] um\
      for the memory column ([format %.1f $least_height] um) and $north_pins north pins ([format %.1f $least_width] um),\
      so utilization falls to [format %.1f [expr {100.0 * $cell_area / $core_width / $core_height}]]%"
  }
  set die_width  [expr {ceil(($core_width + 2 * $margin) / $site_width) * $site_width}]
  set die_height [expr {ceil(($core_height + 2 * $margin) / $row_height) * $row_height}]
  puts "floorplan: outline [format %.2f $die_width] x [format %.2f $die_height] um"
}
set core_lx [expr {ceil($margin / $site_width) * $site_width}]
set core_ly [expr {ceil($margin / $row_height) * $row_height}]
set core_ux [expr {$die_width - $core_lx}]
set core_uy [expr {$die_height - $core_ly}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy] -site CoreSite

# Lay the lower tracks on the cells' grid, which the technology's pitches miss
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Place macros and pins of this level
source flow/floorplan_$level.tcl

# Cut the rows under the macros and their halos
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

report_cell_counts floorplan
report_design_area
save_stage 2_floorplan
