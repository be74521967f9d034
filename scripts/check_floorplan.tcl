# Floorplan and scan check of a placed level

set level $::env(LEVEL)
set passed 0
set failed 0

# Count and print one result
proc check {ok item detail} {
  if {$ok} {
    incr ::passed
    puts "check_floorplan: pass  $item ($detail)"
  } else {
    incr ::failed
    puts "check_floorplan: FAIL  $item ($detail)"
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc rect {b} {
  return [list [um [$b xMin]] [um [$b yMin]] [um [$b xMax]] [um [$b yMax]]]
}

proc box {object} {
  return [rect [$object getBBox]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 - 1e-3 && $bx0 < $ax1 - 1e-3 && $ay0 < $by1 - 1e-3 && $by0 < $ay1 - 1e-3}]
}

# Read the placed level
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
lassign [rect [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [rect [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set die_width  [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
puts "check_floorplan: $level, die [format %.2f $die_width] x [format %.2f $die_height] um"

# Sort the instances into macros and cells
set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
  }
}
set unplaced 0
foreach inst [concat $macros $cells] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
check [expr {$unplaced == 0}] "every instance is placed" "$unplaced unplaced"

# Utilization and outline
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {$level eq "acq_slice"} {
  set tolerance $::env(PLACED_UTILIZATION_TOLERANCE)
  check [expr {abs($utilization - $::env(CORE_UTILIZATION)) <= $tolerance}] \
    "slice utilization" "[format %.1f $utilization]%, planned $::env(CORE_UTILIZATION)% +/- $tolerance%"
} else {
  set ratio [expr {$die_width / $die_height}]
  check [expr {abs($ratio - $::env(DIE_ASPECT_RATIO)) <= 0.01 * $::env(DIE_ASPECT_RATIO)}] \
    "die aspect ratio" "[format %.3f $ratio], planned $::env(DIE_ASPECT_RATIO)"
  check [expr {$die_width * $die_height <= $::env(DIE_AREA_MAX)}] \
    "die area" "[format %.0f [expr {$die_width * $die_height}]] um2, at most $::env(DIE_AREA_MAX) um2"
}
if {$::env(DIE_SIZE) ne ""} {
  lassign $::env(DIE_SIZE) width height
  check [expr {abs($die_width - $width) < 0.01 && abs($die_height - $height) < 0.01}] \
    "outline as frozen" "$::env(DIE_SIZE) um"
}

# Keep cells out of hard blockages and macro halos
set keepouts {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    lappend keepouts [rect [$blockage getBBox]]
  }
}
set halo $::env(MACRO_HALO)
foreach macro $macros {
  lassign [box $macro] x0 y0 x1 y1
  lappend keepouts [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
}
set intruders 0
foreach inst $cells {
  set cell_box [box $inst]
  foreach keepout $keepouts {
    if {[overlaps $cell_box $keepout]} {
      incr intruders
      if {$intruders <= 5} {
        puts "check_floorplan: [$inst getName] lies in the keep-out $keepout"
      }
      break
    }
  }
}
check [expr {$intruders == 0}] "keep-outs and macro halos free of cells" "[llength $keepouts] keep-outs, $intruders cells inside"

# Find the ports of one side, in the order of their patterns and bits
proc ports_of {patterns} {
  set names {}
  foreach bterm [$::block getBTerms] {
    lappend names [$bterm getName]
  }
  set result {}
  foreach pattern $patterns {
    set matched {}
    foreach name $names {
      if {[string match $pattern $name] && [lsearch -exact $result $name] < 0} {
        regexp {^([^\[]*)(\[(\d+)\])?$} $name -> bus - bit
        lappend matched [list $bus [expr {$bit eq "" ? -1 : $bit}] $name]
      }
    }
    foreach entry [lsort -index 1 -integer [lsort -index 0 $matched]] {
      lappend result [lindex $entry 2]
    }
  }
  return $result
}

# Return the edge and the position along it of a port's pin
proc pin_place {name} {
  set bterm [$::block findBTerm $name]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    return {none 0 0}
  }
  lassign [box [lindex $pins 0]] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  if {$y0 <= $::die_y0 + 1e-3} {
    return [list bottom $x [[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer]]
  } elseif {$y1 >= $::die_y1 - 1e-3} {
    return [list top $x [[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer]]
  } elseif {$x0 <= $::die_x0 + 1e-3} {
    return [list left $y [[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer]]
  } elseif {$x1 >= $::die_x1 - 1e-3} {
    return [list right $y [[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer]]
  }
  return [list inside 0 0]
}

# Check that ports lie on one edge, in order, within a stretch of it
proc check_side {item names edge from to} {
  set wrong {}
  set last -1e9
  set order_ok 1
  foreach name $names {
    lassign [pin_place $name] side position
    if {$side ne $edge || $position < $from - 1e-3 || $position > $to + 1e-3} {
      lappend wrong $name
    }
    if {$position < $last} {
      set order_ok 0
    }
    set last $position
  }
  set detail "[llength $names] ports on the $edge edge from [format %.1f $from] to [format %.1f $to] um"
  if {[llength $wrong] > 0} {
    append detail ", misplaced: [lrange $wrong 0 4]"
  }
  check [expr {[llength $names] > 0 && [llength $wrong] == 0}] "$item side" $detail
  check $order_ok "$item order" "ascending along the $edge edge"
}

# Check that a row of ports keeps the planned pitch and takes the vertical layers in turn
proc check_row {item names} {
  set pitch $::env(PIN_PITCH)
  set layers $::env(PIN_LAYERS_VERTICAL)
  set wrong {}
  set last {}
  set index 0
  foreach name $names {
    lassign [pin_place $name] side position layer
    set layer_name [expr {$layer eq "0" ? "" : [$layer getName]}]
    set vertical [expr {$layer_name ne "" && [$layer getDirection] eq "VERTICAL"}]
    if {!$vertical || $layer_name ne [lindex $layers [expr {$index % [llength $layers]}]]
        || ($last ne {} && abs($position - $last - $pitch) > 0.01)} {
      lappend wrong $name
    }
    set last $position
    incr index
  }
  set detail "[llength $names] ports at $pitch um on [join $layers { and }] in turn"
  if {[llength $wrong] > 0} {
    append detail ", off the row: [lrange $wrong 0 4]"
  }
  check [expr {[llength $wrong] == 0}] "$item pitch and layers" $detail
}

# Hold the pins to their sides
set listed {}
set centre [expr {($die_x0 + $die_x1) / 2}]
if {$level eq "acq_slice"} {
  set memories [lsort -real -decreasing -index 1 [lmap macro $macros {list $macro [lindex [box $macro] 1]}]]
  set column_east [expr {[lindex [box [lindex $memories 0 0]] 2] + $halo}]
  check_side "clock pin" clk_sample bottom [expr {$centre - 5}] [expr {$centre + 5}]
  set south [ports_of $::env(PINS_SOUTH)]
  set north [ports_of $::env(PINS_NORTH)]
  check_side "sample bus over the east column" $south bottom $column_east $core_x1
  check_side "north pins over the east column" $north top $column_east $core_x1
  check_row "sample bus" $south
  check_row "north pins" $north
  set north_span [expr {[lindex [pin_place [lindex $north end]] 1] - [lindex [pin_place [lindex $north 0]] 1]}]
  check [expr {$core_x1 - $column_east >= $north_span}] "east column holds the north pin span" \
    "column [format %.1f [expr {$core_x1 - $column_east}]] um, pins [format %.1f $north_span] um"
  set listed [concat clk_sample $south $north]
} else {
  set slices [lsort -real -index 1 [lmap macro $macros {
    if {[[$macro getMaster] getName] ne $::env(SLICE_MASTER)} continue
    list $macro [lindex [box $macro] 0]
  }]]
  set centre_pins [ports_of $::env(PINS_SOUTH_CENTRE)]
  check_side "sample clock and reset" $centre_pins bottom [expr {$centre - 20}] [expr {$centre + 20}]
  set listed $centre_pins
  for {set k 0} {$k < [llength $slices]} {incr k} {
    lassign [box [lindex $slices $k 0]] x0 y0 x1 y1
    set bus [ports_of [list adc${k}_data* adc${k}_valid]]
    check_side "converter bus $k" $bus bottom $x0 $x1
    set listed [concat $listed $bus]
  }
  set north [ports_of $::env(PINS_NORTH)]
  set west  [ports_of $::env(PINS_WEST)]
  set east  [ports_of $::env(PINS_EAST)]
  check_side "trigger and readout" $north top $die_x0 $die_x1
  check_side "register port" $west left $die_y0 $die_y1
  check_side "scan ports" $east right $die_y0 $die_y1
  set listed [concat $listed $north $west $east]
}
# Hold the top's die and signal pins to the places of the committed list, so that the part keeps
# its place in the chip's floorplan
if {$level eq "polecat_acq"} {
  set channel [open $::env(PIN_PLACES)]
  set expected {}
  foreach line [split [read $channel] "\n"] {
    if {$line ne "" && [string index $line 0] ne "#"} {
      lappend expected $line
    }
  }
  close $channel
  set actual [list [format "die outline %.3f %.3f %.3f %.3f" $die_x0 $die_y0 $die_x1 $die_y1]]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pin [$bterm getBPins] {
      foreach pin_box [$pin getBoxes] {
        lappend actual [format "%s %s %.3f %.3f %.3f %.3f" [$bterm getName] [[$pin_box getTechLayer] getName] \
          [um [$pin_box xMin]] [um [$pin_box yMin]] [um [$pin_box xMax]] [um [$pin_box yMax]]]
      }
    }
  }
  array set listed_place {}
  foreach line $expected {
    set listed_place($line) 1
  }
  array set actual_place {}
  set moved {}
  foreach line [lsort $actual] {
    set actual_place($line) 1
    if {![info exists listed_place($line)]} {
      lappend moved [lindex $line 0]
    }
  }
  set missing {}
  foreach line $expected {
    if {![info exists actual_place($line)]} {
      lappend missing [lindex $line 0]
    }
  }
  check [expr {[llength $expected] > 0 && [llength $moved] == 0 && [llength $missing] == 0}] \
    "die and pin places as listed in [file tail $::env(PIN_PLACES)]" \
    "[llength $actual] places, [llength $expected] listed, [llength $moved] off the list: [lrange $moved 0 4], [llength $missing] listed places empty: [lrange $missing 0 4]"
}

set others {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [lsearch -exact $listed [$bterm getName]] < 0} {
    lappend others [$bterm getName]
  }
}
check [expr {[llength $others] == 0}] "every signal port has a side" "[llength $others] without: [lrange $others 0 4]"

# Return how far from its west edge a block's north signal pins begin
proc north_pins_start {master} {
  set start [um [$master getWidth]]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[$geometry yMax] >= [$master getHeight] - 1} {
          set start [expr {min($start, [um [$geometry xMin]])}]
        }
      }
    }
  }
  return $start
}

# Count the spare cells, one of each kind in every group
set spare_count 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] getName] in $::env(SPARE_CELLS)} {
    incr spare_count
  }
}
set spare_planned [expr {$::env(SPARE_GROUPS) * [llength $::env(SPARE_CELLS)]}]
check [expr {$spare_count == $spare_planned}] "spare cells" \
  "$spare_count placed, $::env(SPARE_GROUPS) groups of [llength $::env(SPARE_CELLS)] planned"

# Hold the macros to their places and orientations
if {$level eq "acq_slice"} {
  check [expr {[llength $memories] == 4}] "ring memories" "[llength $memories] found"
  set ok 1
  set detail {}
  foreach {upper lower} $memories {
    set upper [lindex $upper 0]
    set lower [lindex $lower 0]
    lassign [box $upper] ux0 uy0 ux1 uy1
    lassign [box $lower] lx0 ly0 lx1 ly1
    set channel [expr {$uy0 - $ly1}]
    lappend detail "[$upper getOrient]/[$lower getOrient] channel [format %.1f $channel]"
    if {[$upper getOrient] ne "R0" || [$lower getOrient] ne "MX"
        || abs($channel - $::env(SRAM_PIN_CHANNEL)) > 4
        || abs($ux0 - $core_x0) > 1 || abs($lx0 - $core_x0) > 1} {
      set ok 0
    }
  }
  check $ok "memory pairs face each other at the west edge" [join $detail ", "]
  set top [lindex [box [lindex $memories 0 0]] 3]
  set bottom [lindex [box [lindex $memories end 0]] 1]
  set least [expr {$::env(SRAM_EDGE_CLEARANCE) - 4}]
  check [expr {$bottom - $core_y0 >= $least && $core_y1 - $top >= $least}] \
    "memory column clear of the north and south edges" \
    "[format %.1f [expr {$bottom - $core_y0}]] um south, [format %.1f [expr {$core_y1 - $top}]] um north, at least $::env(SRAM_EDGE_CLEARANCE) um"
  set in_east {}
  foreach macro $macros {
    if {[lindex [box $macro] 2] > $column_east + 1e-3} {
      lappend in_east [$macro getName]
    }
  }
  check [expr {[llength $in_east] == 0}] "east column free of macros" "[llength $in_east] macros east of [format %.1f $column_east] um"
} else {
  check [expr {[llength $slices] == 4}] "slices" "[llength $slices] found"
  set ok 1
  set detail {}
  for {set k 0} {$k < [llength $slices]} {incr k} {
    set slice [lindex $slices $k 0]
    if {[$slice getOrient] ne "R0" || ![string match "*$k*" [$slice getName]]} {
      set ok 0
    }
    if {$k > 0} {
      set gap [expr {[lindex [box $slice] 0] - [lindex [box [lindex $slices [expr {$k - 1}] 0]] 2]}]
      lappend detail "channel [format %.1f $gap] um"
      if {$gap > $::env(SLICE_CHANNEL) + 1e-3} {
        set ok 0
      }
    }
  }
  check $ok "slices R0 in order from the west, channels at most $::env(SLICE_CHANNEL) um" [join $detail ", "]
  set south_band [expr {[lindex [box [lindex $slices 0 0]] 1] - $core_y0}]
  check [expr {abs($south_band - $::env(SOUTH_BAND)) <= 10}] "south band" \
    "[format %.1f $south_band] um of core below the slices, planned $::env(SOUTH_BAND) um"
  set ok 1
  set detail {}
  foreach macro $macros {
    if {[[$macro getMaster] getName] ne $::env(SRAM_MASTER)} continue
    lassign [box $macro] x0 y0 x1 y1
    set over {}
    foreach entry $slices {
      lassign [box [lindex $entry 0]] sx0 sy0 sx1 sy1
      if {$x0 >= $sx0 - 1e-3 && $x1 <= $sx0 + [north_pins_start [[lindex $entry 0] getMaster]]} {
        set over [[lindex $entry 0] getName]
      }
    }
    lappend detail "[$macro getName] [$macro getOrient] over $over"
    if {[$macro getOrient] ne "R0" || $over eq "" || $die_y1 - $y1 > 10} {
      set ok 0
    }
  }
  check $ok "segment memories at the north edge over slice memory columns, west of their north pins, pins south" [join $detail ", "]
}

# Hold the routing layers and supply pins to the limits
set limits [read [set channel [open $::env(LEVEL_LIMITS)]]]
close $channel
regexp {top_layer\s*=\s*"([^"]+)"} $limits -> top_layer
regexp {top_supply_layer\s*=\s*"([^"]+)"} $limits -> supply_layer
check [expr {$::env(MAX_ROUTING_LAYER) eq $top_layer}] "routing layers" \
  "$::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), limit $top_layer"
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach pin_box [$pin getBoxes] {
      set layer [$pin_box getTechLayer]
      if {[$bterm getSigType] ni {POWER GROUND} && [$layer getRoutingLevel] > $top_level} {
        lappend high [$bterm getName]
      }
    }
  }
}
check [expr {[llength $high] == 0}] "signal pins at or below $top_layer" "[llength $high] above"
set supply_ok 1
set supply_layers {}
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set supply_ok 0
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach pin_box [$pin getBoxes] {
      set layer [[$pin_box getTechLayer] getName]
      if {[lsearch -exact $supply_layers $layer] < 0} {
        lappend supply_layers $layer
      }
    }
  }
}
check [expr {$supply_ok && $supply_layers eq [list $supply_layer]}] "supply pins" "on $supply_layers, planned $supply_layer"

# Trace a clock net back to its port through buffers and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return {}
    }
    set net [$input getNet]
  }
  return {}
}

# Find what a chain net feeds next: the scan_out port or a flop's SCD, through buffers and inverters
proc chain_next {net out_port} {
  set nets [list $net]
  for {set depth 0} {$depth < 40 && [llength $nets] > 0} {incr depth} {
    set further {}
    foreach net $nets {
      if {$out_port in [$net getBTerms]} {
        return [list port $out_port]
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
          return [list flop $inst]
        }
        set master [[$inst getMaster] getName]
        if {$pin eq "A" && [string match {sg13g2_[bd][ul][fy]*} $master]} {
          lappend further [[$inst findITerm X] getNet]
        } elseif {$pin eq "A" && [string match sg13g2_inv_* $master]} {
          lappend further [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $further
  }
  return {none {}}
}

# Follow each chain from its scan_in port to its scan_out port
set scan_total 0
foreach inst $cells {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_total
  }
}
set on_chains 0
foreach spec $::env(SCAN_CHAINS) {
  lassign [split $spec :] clock index
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set out_port [$block findBTerm "scan_out\[$index\]"]
  set net [$in_port getNet]
  set count 0
  set mixed {}
  set excluded {}
  set ended 0
  set last {}
  while {$net ne "NULL" && $count <= $scan_total} {
    lassign [chain_next $net $out_port] kind next
    if {$kind eq "port"} {
      set ended 1
      break
    } elseif {$kind eq "none"} {
      break
    }
    incr count
    set last $next
    if {[clock_root [[$next findITerm CLK] getNet]] ne $clock} {
      lappend mixed [$next getName]
    }
    foreach pattern $::env(SCAN_EXCLUDE) {
      if {[string match $pattern [$next getName]]} {
        lappend excluded [$next getName]
      }
    }
    set net [[$next findITerm Q] getNet]
  }
  incr on_chains $count
  check [expr {$ended && $count > 0}] "chain $index reaches scan_out" "$count flops on $clock"
  check [expr {[llength $mixed] == 0}] "chain $index stays on $clock" "[llength $mixed] flops of another clock"
  check [expr {[llength $excluded] == 0}] "chain $index holds no excluded flop" "[lrange $excluded 0 4]"
  if {$last ne {}} {
    set driver_clock {}
    foreach iterm [[[$last findITerm D] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm CLK] ne "NULL"} {
        set driver_clock [clock_root [[[$iterm getInst] findITerm CLK] getNet]]
      }
    }
    check [expr {$driver_clock eq {} || $driver_clock eq $clock}] "chain $index does not end on a synchronizer" \
      "last flop [$last getName]"
  }
}
check [expr {$on_chains == $scan_total}] "every scan flop is on a chain" "$on_chains of $scan_total"

# See that scan_en drives a buffer tree, not every flop
set enable [[$block findBTerm scan_en] getNet]
set direct [llength [$enable getITerms]]
check [expr {$direct <= $::env(SCAN_ENABLE_FANOUT_MAX)}] "scan_en buffer tree" \
  "$direct loads on the port net, at most $::env(SCAN_ENABLE_FANOUT_MAX)"

# Give the port that drives a net through buffers and pairs of inverters, or the cell pin that
# drives it otherwise
proc net_source {net} {
  set inverted 0
  for {set depth 0} {$depth < 40} {incr depth} {
    if {$net eq "NULL"} {
      return "nothing"
    }
    if {[llength [$net getBTerms]] > 0} {
      return "[expr {$inverted ? {inverted port} : {port}}] [[lindex [$net getBTerms] 0] getName]"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "nothing"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set input [$inst findITerm A]
    if {$input eq "NULL" || !([string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master])} {
      return "$master [$inst getName]/[[$driver getMTerm] getName]"
    }
    set inverted [expr {$inverted ^ [string match sg13g2_inv_* $master]}]
    set net [$input getNet]
  }
  return "a chain of over 40 cells"
}

# Hold each clock gate's test input to its port: test_mode on the release 1.0 gates, which
# TEST_MODE_GATES lists by name with their count, and scan_en on every other gate
set gates [lmap inst $cells {expr {[[$inst getMaster] getName] eq $::env(CLOCK_GATE_CELL) ? $inst : [continue]}}]
puts "check_floorplan: [llength $gates] clock gates ($::env(CLOCK_GATE_CELL))"
set matched [dict create]
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
  set name [$gate getName]
  set expected scan_en
  foreach entry $::env(TEST_MODE_GATES) {
    set pattern [lindex [split $entry :] 0]
    if {[string match $pattern $name]} {
      set expected test_mode
      dict lappend matched $entry $name
      break
    }
  }
  set test_net [[$gate findITerm SCE] getNet]
  set enable_net [[$gate findITerm GATE] getNet]
  set test_source [net_source $test_net]
  set enable_source [expr {$enable_net eq "NULL" ? "nothing" : [net_source $enable_net]}]
  puts "check_floorplan: gate $name, test input [expr {$test_net eq "NULL" ? "open" : [$test_net getName]}] from\
    $test_source, enable [expr {$enable_net eq "NULL" ? "open" : [$enable_net getName]}] from $enable_source"
  check [expr {$test_source eq "port $expected"}] "gate $name test input" "$test_source, expected port $expected"
  check [expr {$enable_net ne "NULL" && $enable_source ne "nothing" && ![string match "sg13g2_tie*" $enable_source]}] \
    "gate $name enable" "from $enable_source"
}
foreach entry $::env(TEST_MODE_GATES) {
  lassign [split $entry :] pattern count
  set found [expr {[dict exists $matched $entry] ? [llength [dict get $matched $entry]] : 0}]
  check [expr {$found == $count}] "release 1.0 gates $pattern" "$found found, $count listed"
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
