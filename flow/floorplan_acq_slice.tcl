# Slice macros and pins

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Find the ring memories
set memories [find_macros $::env(SRAM_MASTER)]
if {[llength $memories] != 4} {
  error "floorplan: expected 4 ring memories, found [llength $memories]"
}
set master [[lindex $memories 0] getMaster]
set sram_width  [expr {double([$master getWidth]) / $dbu}]
set sram_height [expr {double([$master getHeight]) / $dbu}]

# Stack them in two facing pairs along the west edge, clear of the north edge
set channel   $::env(SRAM_PIN_CHANNEL)
set pair_gap  $::env(SRAM_PAIR_GAP)
set top       [expr {$core_uy - $::env(SRAM_NORTH_CLEARANCE)}]
set x         $core_lx
set places {}
foreach {upper lower} $memories {
  set upper_y [snap_down [expr {$top - $sram_height}] $core_ly $row_height]
  set lower_y [snap_down [expr {$upper_y - $channel - $sram_height}] $core_ly $row_height]
  place_macro -macro_name [$upper getName] -location [list $x $upper_y] -orientation R0 -exact
  place_macro -macro_name [$lower getName] -location [list $x $lower_y] -orientation MX -exact
  lappend places [list $upper_y $lower_y]
  set top [expr {$lower_y - $pair_gap}]
}
foreach inst $memories {
  $inst setPlacementStatus FIRM
}
set column_bottom [lindex $places end 1]
if {$column_bottom < ($core_ly + $core_uy) / 2.0} {
  error "floorplan: the memory column reaches below the middle of the slice ([format %.1f $column_bottom] um)"
}
puts "floorplan: memory column [format %.1f $x]..[format %.1f [expr {$x + $sram_width}]] um, from [format %.1f $column_bottom] um up"

# Keep cells out of the gap between the pairs, and thin them in the pin channels
set column_east [expr {$x + $sram_width + $::env(MACRO_HALO)}]
set pair_0_bottom [lindex $places 0 1]
set pair_1_top    [expr {[lindex $places 1 0] + $sram_height}]
create_blockage -region [list $core_lx $pair_1_top $column_east $pair_0_bottom]
foreach place $places {
  lassign $place upper_y lower_y
  create_blockage -region [list $core_lx [expr {$lower_y + $sram_height}] $column_east $upper_y] \
    -max_density $::env(SRAM_CHANNEL_DENSITY)
}

# Put the clock pin at the middle of the south edge
spread_pins clk_sample bottom [expr {$die_width / 2.0 - 1}] [expr {$die_width / 2.0 + 1}] $::env(PIN_LAYER_VERTICAL)

# Spread the sample bus along the south edge and the rest along the north edge over the east column
set south [ordered_ports $::env(PINS_SOUTH)]
set north [ordered_ports $::env(PINS_NORTH)]
set unplaced [ordered_ports *]
foreach name [concat clk_sample $south $north] {
  set unplaced [lsearch -all -inline -not -exact $unplaced $name]
}
if {[llength $unplaced] > 0} {
  error "floorplan: no side is given for [join $unplaced {, }]"
}
set centre [expr {$die_width / 2.0}]
set half [expr {[llength $south] / 2}]
spread_pins [lrange $south 0 [expr {$half - 1}]] bottom $core_lx [expr {$centre - 10}] $::env(PIN_LAYER_VERTICAL)
spread_pins [lrange $south $half end] bottom [expr {$centre + 10}] $core_ux $::env(PIN_LAYER_VERTICAL)
spread_pins $north top $column_east $core_ux $::env(PIN_LAYER_VERTICAL)
