# Slice outline from the synthesized cells

# Sum the cells, the memories and what the scan swap adds
set scan_map [dict create]
foreach pair $::env(SCAN_CELL_MAP) {
  lassign [split $pair :] plain scan
  dict set scan_map $plain $scan
}
set cell_area  0.0
set macro_area 0.0
set scan_area  0.0
set scan_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[dict exists $scan_map [$master getName]]} {
    set twin [[ord::get_db] findMaster [dict get $scan_map [$master getName]]]
    set scan_area [expr {$scan_area + double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu - $area}]
    incr scan_flops
  }
}

# Add the repair allowance and divide by the planned utilization
set repair_area [expr {$::env(REPAIR_ALLOWANCE) / 100.0 * $cell_area}]
set placed_area [expr {$cell_area + $scan_area + $repair_area + $macro_area}]
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set core_area [expr {$placed_area / $utilization}]
puts "outline: cells [format %.0f $cell_area] um2 + scan swap of $scan_flops flops [format %.0f $scan_area] um2\
  + repair $::env(REPAIR_ALLOWANCE)% of cells [format %.0f $repair_area] um2 + memories [format %.0f $macro_area] um2\
  = placed [format %.0f $placed_area] um2"
puts "outline: core area = placed / $::env(CORE_UTILIZATION)% = [format %.0f $core_area] um2"

# Make the core as wide as the memory column and an east column that holds the north pins and
# carries the nets that pass the memory column, at the router's adjusted capacity of the
# vertical layers
set sram [[ord::get_db] findMaster $::env(SRAM_MASTER)]
set sram_width  [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]
set column_width [expr {$sram_width + $::env(MACRO_HALO)}]
set north_pins [llength [ordered_ports $::env(PINS_NORTH)]]
set pin_span [expr {$north_pins * $::env(PIN_PITCH)}]
set pin_width [expr {$pin_span + 2 * $::env(PIN_EDGE_GAP)}]
puts "outline: north pins need [format %.2f $pin_width] um\
  ($north_pins at $::env(PIN_PITCH) um = [format %.2f $pin_span] um, $::env(PIN_EDGE_GAP) um at each end)"

set tracks_per_um 0.0
set shares {}
foreach pair $::env(ROUTE_ADJUSTMENTS) {
  lassign [split $pair :] name adjustment
  set layer [[ord::get_db_tech] findLayer $name]
  set routing_level [$layer getRoutingLevel]
  if {[$layer getDirection] ne "VERTICAL"
      || $routing_level < [[[ord::get_db_tech] findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
      || $routing_level > [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]} {
    continue
  }
  set share [expr {(1.0 - $adjustment) / $track_pitch_x}]
  set tracks_per_um [expr {$tracks_per_um + $share}]
  lappend shares "$name [format %.3f $share]"
}
set crossing_width [expr {$::env(EAST_CROSSINGS) / ($tracks_per_um * $::env(EAST_CROSSING_FILL) / 100.0)}]
puts "outline: $::env(EAST_CROSSINGS) nets pass the memory column, at [format %.3f $tracks_per_um] tracks per um\
  ([join $shares {, }]) filled to $::env(EAST_CROSSING_FILL)%, need [format %.2f $crossing_width] um"

# Widen the east column until four slices side by side, with their channels, give a 2:1 die
# whose north band holds the top's band above the south band and the slices
set east_width [expr {max($pin_width, $crossing_width)}]
set top_channel [expr {floor($::env(SLICE_CHANNEL) / $site_width + 1e-6) * $site_width}]
set top_side    [expr {ceil($::env(SLICE_SIDE) / $site_width - 1e-6) * $site_width}]
while 1 {
  set core_width [expr {$column_width + $east_width}]
  set slice_width  [expr {ceil(($core_width + 2 * $margin) / $site_width) * $site_width}]
  set slice_height [expr {ceil(($core_area / $core_width + 2 * $margin) / $row_height) * $row_height}]
  set top_width [expr {4 * $slice_width + 3 * $top_channel + 2 * $top_side}]
  set top_height [expr {round($top_width / $::env(DIE_ASPECT_RATIO) / $row_height) * $row_height}]
  set band [expr {$top_height - $margin - $::env(SOUTH_BAND) - $slice_height}]
  if {$band >= $::env(NORTH_BAND)} {
    break
  }
  set east_width [expr {$east_width + $site_width}]
}
puts "outline: the top's north band of $::env(NORTH_BAND) um needs an east column of [format %.2f $east_width] um\
  (die [format %.2f $top_width] x [format %.2f $top_height] um, band [format %.2f $band] um)"
puts "outline: core width = memory column [format %.2f $column_width] um + east column [format %.2f $east_width] um\
  = [format %.2f $core_width] um"

# Take the height from the area, and see that the memory column fits with its clearances
set core_height [expr {$core_area / $core_width}]
set column_height [expr {4 * $sram_height + 2 * $::env(SRAM_PIN_CHANNEL) + $::env(SRAM_PAIR_GAP)}]
set least_height [expr {$column_height + 2 * $::env(SRAM_EDGE_CLEARANCE)}]
puts "outline: core height = [format %.0f $core_area] / [format %.2f $core_width] = [format %.2f $core_height] um,\
  memory column [format %.2f $column_height] um with $::env(SRAM_EDGE_CLEARANCE) um at each end"
if {$core_height < $least_height} {
  set core_height $least_height
  puts "outline: WARNING core height raised to [format %.2f $core_height] um for the memory column,\
    so placed utilization falls to about [format %.1f [expr {100.0 * $placed_area / $core_width / $core_height}]]%"
}

# Round the outline to sites and rows
set die_width  [expr {ceil(($core_width + 2 * $margin) / $site_width) * $site_width}]
set die_height [expr {ceil(($core_height + 2 * $margin) / $row_height) * $row_height}]
puts "outline: [format %.2f $die_width] x [format %.2f $die_height] um"
