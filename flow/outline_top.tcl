# Top outline from the slice

# Line up four slices with their channels, and take the height from the die's aspect ratio
set slice [[ord::get_db] findMaster $::env(SLICE_MASTER)]
set slice_width  [expr {double([$slice getWidth]) / $dbu}]
set slice_height [expr {double([$slice getHeight]) / $dbu}]
set channel [expr {floor($::env(SLICE_CHANNEL) / $site_width + 1e-6) * $site_width}]
set side    [expr {ceil($::env(SLICE_SIDE) / $site_width - 1e-6) * $site_width}]
set die_width [expr {4 * $slice_width + 3 * $channel + 2 * $side}]
set die_height [expr {round($die_width / $::env(DIE_ASPECT_RATIO) / $row_height) * $row_height}]
puts "outline: die width = 4 x slice [format %.2f $slice_width] + 3 x channel [format %.2f $channel]\
  + 2 x side [format %.2f $side] = [format %.2f $die_width] um"
puts "outline: die height = width / $::env(DIE_ASPECT_RATIO) = [format %.2f $die_height] um,\
  area [format %.3f [expr {$die_width * $die_height / 1e6}]] mm2"

# See that the north band holds the segment memories
set sram [[ord::get_db] findMaster $::env(SRAM_MASTER)]
set sram_height [expr {double([$sram getHeight]) / $dbu}]
set north_band [expr {$die_height - $margin - $::env(SOUTH_BAND) - $slice_height}]
puts "outline: south band $::env(SOUTH_BAND) um, slices [format %.2f $slice_height] um,\
  north band [format %.2f $north_band] um"
if {$north_band < $sram_height + $::env(SRAM_EDGE_CLEARANCE)} {
  error "outline: the north band of [format %.1f $north_band] um cannot hold the segment memories"
}
