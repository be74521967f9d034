# Slice macros and pins

# Find the ring memories
set memories [find_macros $::env(SRAM_MASTER)]
if {[llength $memories] != 4} {
  error "floorplan: expected 4 ring memories, found [llength $memories]"
}
set master [[lindex $memories 0] getMaster]
set sram_width  [expr {double([$master getWidth]) / $dbu}]
set sram_height [expr {double([$master getHeight]) / $dbu}]

# Stack them in two facing pairs along the west edge, as near the north edge as its clearance
# allows, so that the read data has the shortest way to the readout pins
set channel   $::env(SRAM_PIN_CHANNEL)
set pair_gap  $::env(SRAM_PAIR_GAP)
set top [expr {$core_uy - $::env(SRAM_EDGE_CLEARANCE)}]
set x   $core_lx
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
set column_top [expr {[lindex $places 0 0] + $sram_height}]
puts "floorplan: memory column [format %.1f $x]..[format %.1f [expr {$x + $sram_width}]] um,\
  [format %.1f $column_bottom]..[format %.1f $column_top] um, [format %.1f [expr {$column_bottom - $core_ly}]] um\
  clear of the south edge and [format %.1f [expr {$core_uy - $column_top}]] um of the north edge"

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

# Put the clock pin at the middle of the south edge, on Metal4 and as wide as the trunk rule, so
# that the top's trunk reaches it at full width
source $::env(GRADE_TCL)
set centre [expr {round($die_width / 2.0 / 0.48) * 0.48}]
place_pin -pin_name clk_sample -layer Metal4 -location [list $centre 0] \
  -pin_size [list [dict get $clock_ndr_width Metal4] 0.72] -force_to_die_boundary

# Put the sample bus on the south edge and the rest on the north edge, both over the east column
set south [ordered_ports $::env(PINS_SOUTH)]
set north [ordered_ports $::env(PINS_NORTH)]
set unplaced [ordered_ports *]
foreach name [concat clk_sample $south $north] {
  set unplaced [lsearch -all -inline -not -exact $unplaced $name]
}
if {[llength $unplaced] > 0} {
  error "floorplan: no side is given for [join $unplaced {, }]"
}
set east_centre [expr {($column_east + $core_ux) / 2.0}]
place_pin_row $south bottom $east_centre $::env(PIN_PITCH) $::env(PIN_LAYERS_VERTICAL)
place_pin_row $north top $east_centre $::env(PIN_PITCH) $::env(PIN_LAYERS_VERTICAL)
puts "floorplan: [llength $south] south and [llength $north] north pins at $::env(PIN_PITCH) um on\
  [join $::env(PIN_LAYERS_VERTICAL) { and }], centred over the east column at [format %.1f $east_centre] um"
