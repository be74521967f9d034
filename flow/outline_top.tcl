# Top outline from the slice and the north band

set slice [[ord::get_db] findMaster $::env(SLICE_MASTER)]
set slice_width  [expr {double([$slice getWidth]) / $dbu}]
set slice_height [expr {double([$slice getHeight]) / $dbu}]
set sram [[ord::get_db] findMaster $::env(SRAM_MASTER)]
set sram_width  [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]
set channel [expr {floor($::env(SLICE_CHANNEL) / $site_width + 1e-6) * $site_width}]
set side    [expr {ceil($::env(SLICE_SIDE) / $site_width - 1e-6) * $site_width}]
set row_width [expr {4 * $slice_width + 3 * $channel + 2 * $side}]
puts "outline: slice row = 4 x slice [format %.2f $slice_width] + 3 x channel [format %.2f $channel]\
  + 2 x side [format %.2f $side] = [format %.2f $row_width] um"

# Sum the cells that the north band holds: all but the south band's, with the scan swap and the
# repair allowance, and the segment memories with their halos
set scan_map [dict create]
foreach pair $::env(SCAN_CELL_MAP) {
  lassign [split $pair :] plain scan
  dict set scan_map $plain $scan
}
set cell_area 0.0
set scan_area 0.0
set memory_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getName] eq $::env(SRAM_MASTER)} {
    set memory_area [expr {$memory_area + ($sram_width + 2 * $::env(MACRO_HALO)) * ($sram_height + 2 * $::env(MACRO_HALO_Y))}]
    continue
  }
  if {[$master isBlock]} {
    continue
  }
  set south 0
  foreach pattern $::env(SOUTH_BAND_CELLS) {
    if {[string match $pattern [$inst getName]]} {
      set south 1
    }
  }
  if {$south} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[dict exists $scan_map [$master getName]]} {
    set twin [[ord::get_db] findMaster [dict get $scan_map [$master getName]]]
    set scan_area [expr {$scan_area + double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu - $area}]
  }
}
set repair_area [expr {$::env(REPAIR_ALLOWANCE) / 100.0 * $cell_area}]
set band_cells [expr {$cell_area + $scan_area + $repair_area}]
set core_width [expr {$row_width - 2 * $margin}]
set area_term [expr {($band_cells / ($::env(BAND_UTILIZATION) / 100.0) + $memory_area) / $core_width}]
puts "outline: band cells [format %.0f $cell_area] um2 + scan swap [format %.0f $scan_area] um2\
  + repair $::env(REPAIR_ALLOWANCE)% [format %.0f $repair_area] um2 = [format %.0f $band_cells] um2"
puts "outline: band for area = ([format %.0f $band_cells] / $::env(BAND_UTILIZATION)% + memories\
  [format %.0f $memory_area] um2) / core [format %.2f $core_width] um = [format %.1f $area_term] um"

# Take the nets across each kind of vertical cut line of the band at the router's adjusted
# capacity of the horizontal layers. TopMetal1 and TopMetal2 carry the supply grid and are left
# out. A cut through a memory loses the memory's height.
set tracks_per_um 0.0
set shares {}
foreach pair $::env(ROUTE_ADJUSTMENTS) {
  lassign [split $pair :] name adjustment
  set layer [[ord::get_db_tech] findLayer $name]
  if {[$layer getDirection] ne "HORIZONTAL" || [string match TopMetal* $name]
      || [$layer getRoutingLevel] < [[[ord::get_db_tech] findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]} {
    continue
  }
  set share [expr {(1.0 - $adjustment) / $track_pitch_y}]
  set tracks_per_um [expr {$tracks_per_um + $share}]
  lappend shares "$name [format %.3f $share]"
}
set band $area_term
set largest area
foreach pair $::env(BAND_CROSSINGS) {
  lassign [split $pair :] kind nets
  set term [expr {$nets / $tracks_per_um}]
  set detail ""
  if {$kind eq "memory"} {
    set term [expr {$term + $sram_height + 2 * $::env(MACRO_HALO_Y)}]
    set detail " + memory [format %.2f [expr {$sram_height + 2 * $::env(MACRO_HALO_Y)}]] um"
  }
  puts "outline: band for the $kind cut = $nets nets / [format %.3f $tracks_per_um] tracks per um\
    ([join $shares {, }])$detail = [format %.1f $term] um"
  if {$term > $band} {
    set band $term
    set largest "$kind cut"
  }
}
puts "outline: north band [format %.1f $band] um, set by the $largest"
if {$band > $::env(NORTH_BAND)} {
  puts "outline: WARNING the band exceeds the $::env(NORTH_BAND) um that the slice outline allows for,\
    so the die is wider than four slices need"
}

# Stack the bands and slices, and make the die 2:1 around them
set least_height [expr {$::env(SOUTH_BAND) + $slice_height + $band + $margin}]
set die_width [expr {max($row_width, ceil($::env(DIE_ASPECT_RATIO) * $least_height / $site_width) * $site_width)}]
set die_height [expr {round($die_width / $::env(DIE_ASPECT_RATIO) / $row_height) * $row_height}]
while {$die_height < $least_height} {
  set die_width [expr {$die_width + 2 * $site_width}]
  set die_height [expr {round($die_width / $::env(DIE_ASPECT_RATIO) / $row_height) * $row_height}]
}
set north_band [expr {$die_height - $margin - $::env(SOUTH_BAND) - $slice_height}]
puts "outline: die [format %.2f $die_width] x [format %.2f $die_height] um, area\
  [format %.3f [expr {$die_width * $die_height / 1e6}]] mm2; south band $::env(SOUTH_BAND) um, slices\
  [format %.2f $slice_height] um, north band [format %.2f $north_band] um"
if {$north_band < $sram_height + $::env(SRAM_EDGE_CLEARANCE)} {
  error "outline: the north band of [format %.1f $north_band] um cannot hold the segment memories"
}
