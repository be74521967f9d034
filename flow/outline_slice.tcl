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

# Make the core as wide as the memory column and an east column that holds the north pins
set sram [[ord::get_db] findMaster $::env(SRAM_MASTER)]
set sram_width  [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]
set column_width [expr {$sram_width + $::env(MACRO_HALO)}]
set north_pins [llength [ordered_ports $::env(PINS_NORTH)]]
set pin_span [expr {$north_pins * $::env(PIN_PITCH)}]
set east_width [expr {$pin_span + 2 * $::env(PIN_EDGE_GAP)}]
set core_width [expr {$column_width + $east_width}]
puts "outline: core width = memory column [format %.2f $column_width] um + east column [format %.2f $east_width] um\
  ($north_pins north pins at $::env(PIN_PITCH) um = [format %.2f $pin_span] um, $::env(PIN_EDGE_GAP) um at each end)\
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
