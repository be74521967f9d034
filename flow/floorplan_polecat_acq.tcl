# Top macros and pins

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Find the slices and the segment table memories
set slices   [find_macros $::env(SLICE_MASTER)]
set memories [find_macros $::env(SRAM_MASTER)]
if {[llength $slices] != 4 || [llength $memories] != 2} {
  error "floorplan: expected 4 slices and 2 memories, found [llength $slices] and [llength $memories]"
}
set slice_master [[lindex $slices 0] getMaster]
set slice_width  [expr {double([$slice_master getWidth]) / $dbu}]
set slice_height [expr {double([$slice_master getHeight]) / $dbu}]

# Stand the slices side by side over the south band, in order from the west
set channel [expr {floor($::env(SLICE_CHANNEL) / $site_width + 1e-6) * $site_width}]
set slice_y [snap_down [expr {$::env(SOUTH_BAND)}] $core_ly $row_height]
set slice_x {}
set x [expr {round(($die_width - 4 * $slice_width - 3 * $channel) / 2.0 / $site_width) * $site_width}]
if {$x < $::env(SLICE_SIDE) - $site_width || $x + 4 * $slice_width + 3 * $channel > $core_ux + 1e-3} {
  error "floorplan: the slices reach beyond the core"
}
foreach slice $slices {
  place_macro -macro_name [$slice getName] -location [list $x $slice_y] -orientation R0 -exact
  $slice setPlacementStatus FIRM
  lappend slice_x $x
  set x [expr {$x + $slice_width + $channel}]
}
set north_band [expr {$core_uy - $slice_y - $slice_height}]
puts "floorplan: slices at x [join [lmap v $slice_x {format %.2f $v}] {, }] um and y [format %.2f $slice_y] um,\
  channels [format %.2f $channel] um, north band [format %.1f $north_band] um"

# Keep the channels between slices plain
for {set k 0} {$k < 3} {incr k} {
  set west [expr {[lindex $slice_x $k] + $slice_width}]
  create_blockage -region [list $west $slice_y [expr {$west + $channel}] [expr {$slice_y + $slice_height}]]
}

# Put the memories at the north edge over the slices' memory columns, pins facing south
set master [[lindex $memories 0] getMaster]
set sram_height [expr {double([$master getHeight]) / $dbu}]
set sram_y [snap_down [expr {$core_uy - $sram_height}] $core_ly $row_height]
set sram_x {}
foreach memory $memories k $::env(SEGMENT_SRAM_SLICES) {
  place_macro -macro_name [$memory getName] -location [list [lindex $slice_x $k] $sram_y] -orientation R0 -exact
  $memory setPlacementStatus FIRM
  lappend sram_x [lindex $slice_x $k]
}
set sram_width [expr {double([$master getWidth]) / $dbu}]

# Put the sample clock and reset at the middle of the south edge
set centre [expr {$die_width / 2.0}]
set centre_pins [ordered_ports $::env(PINS_SOUTH_CENTRE)]
spread_pins $centre_pins bottom [expr {$centre - 10}] [expr {$centre + 10}] $::env(PIN_LAYERS_VERTICAL)

# Spread each converter bus under the slice that takes it in four-channel mode
set placed $centre_pins
for {set k 0} {$k < 4} {incr k} {
  set bus [ordered_ports [list adc${k}_data* adc${k}_valid]]
  set west [lindex $slice_x $k]
  spread_pins $bus bottom $west [expr {$west + $slice_width}] $::env(PIN_LAYERS_VERTICAL)
  set placed [concat $placed $bus]
}

# Put trigger and readout north between the segment memories, the register port west by the north band, scan east
set north [ordered_ports $::env(PINS_NORTH)]
set west  [ordered_ports $::env(PINS_WEST)]
set east  [ordered_ports $::env(PINS_EAST)]
set north_from [expr {[lindex $sram_x 0] + $sram_width + $::env(MACRO_HALO)}]
set north_to   [expr {[lindex $sram_x 1] - $::env(MACRO_HALO)}]
spread_pins $north top $north_from $north_to $::env(PIN_LAYERS_VERTICAL)
spread_pins $west left [expr {$slice_y + $slice_height}] $core_uy $::env(PIN_LAYERS_HORIZONTAL)
spread_pins $east right [expr {$slice_y + $slice_height}] $core_uy $::env(PIN_LAYERS_HORIZONTAL)

# Move the clock ports up to Metal4 or Metal5 where they stand, as wide as the trunk rule, so that
# their trunks start there at full width
source $::env(GRADE_TCL)
set block [ord::get_db_block]
set die [$block getDieArea]
set span [expr {round(10.0 * $dbu)}]
set depth [expr {round(2.0 * $dbu)}]
foreach port $::env(CLOCK_PORTS) {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box yMin] == [$die yMin] || [$box yMax] == [$die yMax]} {
    set layer [lindex $::env(PIN_LAYERS_VERTICAL) end]
    set crossing [lindex $::env(PIN_LAYERS_HORIZONTAL) end]
    set size [list [dict get $clock_ndr_width $layer] 0.72]
    set low [expr {[$box yMin] == [$die yMin] ? [$die yMin] : [$die yMax] - $depth}]
    set strip [list [expr {$x - $span}] $low [expr {$x + $span}] [expr {$low + $depth}]]
  } else {
    set layer [lindex $::env(PIN_LAYERS_HORIZONTAL) end]
    set crossing [lindex $::env(PIN_LAYERS_VERTICAL) end]
    set size [list 0.72 [dict get $clock_ndr_width $layer]]
    set low [expr {[$box xMin] == [$die xMin] ? [$die xMin] : [$die xMax] - $depth}]
    set strip [list $low [expr {$y - $span}] [expr {$low + $depth}] [expr {$y + $span}]]
  }
  place_pin -pin_name $port -layer $layer -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -pin_size $size -force_to_die_boundary

  # Keep the crossing layer off a strip of the edge beside the port. The router draws the first
  # wire out of a pin at the default width, and on the crossing layer that wire ran 5 um along
  # the edge to the root buffer. Blocked there, the trunk climbs out on the port's own layer.
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $crossing] {*}$strip

  # Keep the routing layers below the port's off a narrower strip beside it as well. With the gated
  # top's tree, the router's trunk repair jogged along the edge on Metal3 and Metal2 beside the
  # port in every round, below the trunk rule.
  set narrow [expr {round(5.0 * $dbu)}]
  if {[$box yMin] == [$die yMin] || [$box yMax] == [$die yMax]} {
    set below_strip [list [expr {$x - $narrow}] $low [expr {$x + $narrow}] [expr {$low + $depth}]]
  } else {
    set below_strip [list $low [expr {$y - $narrow}] [expr {$low + $depth}] [expr {$y + $narrow}]]
  }
  set port_level [[[ord::get_db_tech] findLayer $layer] getRoutingLevel]
  set low_level [[[ord::get_db_tech] findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
  set kept_off {}
  foreach tech_layer [[ord::get_db_tech] getLayers] {
    set level [$tech_layer getRoutingLevel]
    if {[$tech_layer getType] eq "ROUTING" && $level >= $low_level && $level < $port_level} {
      odb::dbObstruction_create $block $tech_layer {*}$below_strip
      lappend kept_off [$tech_layer getName]
    }
  }
  puts "floorplan: clock port $port on $layer at [format %.2f [expr {double($x) / $dbu}]],\
    [format %.2f [expr {double($y) / $dbu}]] um, $crossing kept off [expr {2 * $span / $dbu}] um of the edge beside it,\
    [join $kept_off {, }] off [expr {2 * $narrow / $dbu}] um"
}

set unplaced [ordered_ports *]
foreach name [concat $placed $north $west $east] {
  set unplaced [lsearch -all -inline -not -exact $unplaced $name]
}
if {[llength $unplaced] > 0} {
  error "floorplan: no side is given for [join $unplaced {, }]"
}
