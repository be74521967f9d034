# Shared steps of the stage scripts

set level  $::env(LEVEL)
set build  $::env(BUILD_DIR)

set_thread_count $::env(THREADS)

# Read the technology, cells and macros
proc read_views {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEF) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
}

# Read the Liberty files of one corner, under its name where the session has several
proc read_corner {corner {named 0}} {
  foreach lib $::env(LIBS_[string toupper $corner]) {
    if {$named} {
      read_liberty -corner $corner $lib
    } else {
      read_liberty $lib
    }
  }
}

# Read the constraints and the wire values of the kit
proc read_constraints {} {
  foreach sdc $::env(FLOW_SDC) {
    read_sdc $sdc
  }

  # Keep the kit's via resistance, which the platform's wire values cut to a tenth, so that the
  # extracted wires of the routing and ECO stages time as sign-off's do
  set cuts {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT" && [$layer getResistance] > 0} {
      lappend cuts $layer [$layer getResistance]
    }
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  foreach {layer ohms} $cuts {
    $layer setResistance $ohms
  }
}

# Open the database of an earlier stage at one corner or several
proc open_stage {name corners} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    read_corner $corner [expr {[llength $corners] > 1}]
  }
  read_db $::build/$name.odb
  read_constraints
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# Write the database of this stage
proc save_stage {name} {
  write_db $::build/$name.odb.partial
  file rename -force $::build/$name.odb.partial $::build/$name.odb
}

# Report timing at the loaded corner
proc report_stage {name} {
  set report $::build/reports/$name.rpt
  file mkdir [file dirname $report]
  report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end -digits 3 > $report
  report_checks -path_delay max -group_path_count 10 -unique_paths_to_endpoint -sort_by_slack \
    -fields {slew cap fanout} -digits 3 >> $report
  report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 3 >> $report
  report_tns -digits 3 >> $report
  report_wns -digits 3 >> $report
  report_worst_slack -max -digits 3 >> $report
  report_worst_slack -min -digits 3 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_design_area >> $report
  puts "$name: wns [format %.3f [worst_slack -max]] ns, tns [format %.3f [total_negative_slack -max]] ns"
  if {[llength [sta::scenes]] > 1} {
    foreach scene [sta::scenes] {
      set corner [$scene name]
      puts "$name: $corner corner: setup wns [format %.3f [worst_slack -max -scene $corner]] ns,\
        tns [format %.3f [total_negative_slack -max -scene $corner]] ns,\
        hold wns [format %.3f [worst_slack -min -scene $corner]] ns,\
        tns [format %.3f [total_negative_slack -min -scene $corner]] ns"
    }
  }
}

# List the ports that match each pattern in turn, buses in bit order
proc ordered_ports {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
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

# List the instances whose master matches a pattern, by name
proc find_macros {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set result {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend result [lindex $entry 1]
  }
  return $result
}

# Round a coordinate down to a grid
proc snap_down {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

# Place ports in order at even steps along one edge of the die, taking the layers in turn
proc spread_pins {names edge from to layers} {
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {double($to - $from) / $count}]
  set position [expr {$from + $step / 2.0}]
  set index 0
  foreach name $names {
    place_edge_pin $name $edge $position [lindex $layers [expr {$index % [llength $layers]}]]
    set position [expr {$position + $step}]
    incr index
  }
}

# Place ports in order at a fixed pitch on the routing tracks, centred on a point of one edge
proc place_pin_row {names edge centre pitch layers} {
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set track [expr {$edge in {top bottom} ? 0.48 : 0.42}]
  set position [expr {round(($centre - ($count - 1) * $pitch / 2.0) / $track) * $track}]
  set index 0
  foreach name $names {
    place_edge_pin $name $edge $position [lindex $layers [expr {$index % [llength $layers]}]]
    set position [expr {$position + $pitch}]
    incr index
  }
}

# Place one port on an edge of the die
proc place_edge_pin {name edge position layer} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set width  [expr {double([$die dx]) / $dbu}]
  set height [expr {double([$die dy]) / $dbu}]
  switch $edge {
    bottom { set location [list $position 0] }
    top    { set location [list $position $height] }
    left   { set location [list 0 $position] }
    right  { set location [list $width $position] }
  }
  place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
}

# Count the instances by kind
proc report_cell_counts {stage} {
  set counts [dict create all 0 macros 0 registers 0 buffers 0 inverters 0 ties 0 logic 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      dict incr counts macros
      continue
    }
    if {[$master isFiller]} {
      continue
    }
    dict incr counts all
    if {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]} {
      dict incr counts buffers
    } elseif {[string match sg13g2_inv_* $name]} {
      dict incr counts inverters
      dict incr counts logic
    } elseif {[string match sg13g2_tie* $name]} {
      dict incr counts ties
    } elseif {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"} {
      dict incr counts registers
      dict incr counts logic
    } else {
      dict incr counts logic
    }
  }
  puts "$stage: [dict get $counts all] cells, [dict get $counts logic] without buffers and ties\
    ([dict get $counts registers] registers, [dict get $counts inverters] inverters),\
    [dict get $counts buffers] buffers, [dict get $counts ties] ties, [dict get $counts macros] macros"
}

# Return the bounding box of every signal net's pins, in microns
proc net_pin_boxes {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set boxes {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set x0 1e12
    set y0 1e12
    set x1 -1e12
    set y1 -1e12
    set pins 0
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
      incr pins
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
      incr pins
    }
    if {$pins > 1} {
      lappend boxes [list [expr {$x0 / $dbu}] [expr {$y0 / $dbu}] [expr {$x1 / $dbu}] [expr {$y1 / $dbu}]]
    }
  }
  return $boxes
}

# Count the nets whose pins lie on both sides of a cut line and whose span meets its length. A
# cut at x = position runs from y = from to y = to, and a cut at y = position from x = from to x = to.
proc cut_nets {boxes axis position from to} {
  set count 0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$axis eq "x"} {
      if {$x0 < $position && $position < $x1 && $y1 >= $from && $y0 <= $to} {
        incr count
      }
    } elseif {$y0 < $position && $position < $y1 && $x1 >= $from && $x0 <= $to} {
      incr count
    }
  }
  return $count
}

# Count the routing tracks that cross a cut line, less those under a macro or its halo and under
# a supply strap, each layer scaled by the global router's adjustment. Returns the total and the
# share of each layer.
proc cut_capacity {axis position from to} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set halo $::env(MACRO_HALO)
  set adjustments [dict create]
  foreach pair $::env(ROUTE_ADJUSTMENTS) {
    lassign [split $pair :] name value
    dict set adjustments $name $value
  }

  # Find the stretches of the cut that macros take out on every layer
  set macro_stretches {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lassign [lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($v) / $dbu}}] x0 y0 x1 y1
    if {$axis eq "x" && $x0 - $halo <= $position && $position <= $x1 + $halo} {
      lappend macro_stretches [list [expr {$y0 - $halo}] [expr {$y1 + $halo}]]
    } elseif {$axis eq "y" && $y0 - $halo <= $position && $position <= $y1 + $halo} {
      lappend macro_stretches [list [expr {$x0 - $halo}] [expr {$x1 + $halo}]]
    }
  }

  set total 0.0
  set shares {}
  set lowest [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
  set highest [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < $lowest || [$layer getRoutingLevel] > $highest} {
      continue
    }
    set direction [$layer getDirection]
    if {($axis eq "x" && $direction ne "HORIZONTAL") || ($axis eq "y" && $direction ne "VERTICAL")} {
      continue
    }
    set name [$layer getName]
    if {![dict exists $adjustments $name] || [dict get $adjustments $name] >= 1.0} {
      continue
    }

    # Add the straps of this layer that the cut crosses
    set stretches $macro_stretches
    foreach net [$block getNets] {
      if {![$net isSpecial]} {
        continue
      }
      foreach swire [$net getSWires] {
        foreach wire_box [$swire getWires] {
          if {[$wire_box getTechLayer] ne $layer} {
            continue
          }
          lassign [lmap v [list [$wire_box xMin] [$wire_box yMin] [$wire_box xMax] [$wire_box yMax]] {expr {double($v) / $dbu}}] x0 y0 x1 y1
          if {$axis eq "x" && $x0 <= $position && $position <= $x1} {
            lappend stretches [list $y0 $y1]
          } elseif {$axis eq "y" && $y0 <= $position && $position <= $y1} {
            lappend stretches [list $x0 $x1]
          }
        }
      }
    }

    # Count the free tracks along the cut
    set grid [$block findTrackGrid $layer]
    set tracks [expr {$axis eq "x" ? [$grid getGridY] : [$grid getGridX]}]
    set free 0
    foreach track $tracks {
      set t [expr {double($track) / $dbu}]
      if {$t < $from || $t > $to} {
        continue
      }
      set blocked 0
      foreach stretch $stretches {
        if {[lindex $stretch 0] <= $t && $t <= [lindex $stretch 1]} {
          set blocked 1
          break
        }
      }
      if {!$blocked} {
        incr free
      }
    }
    set usable [expr {$free * (1.0 - [dict get $adjustments $name])}]
    set total [expr {$total + $usable}]
    lappend shares "$name [format %.0f $usable]"
  }
  return [list $total [join $shares {, }]]
}

# Print the nets that cross each cut line against the router's capacity there
proc report_cut_lines {stage lines} {
  set boxes [net_pin_boxes]
  foreach line $lines {
    lassign $line label axis position from to
    set nets [cut_nets $boxes $axis $position $from $to]
    lassign [cut_capacity $axis $position $from $to] capacity shares
    puts "$stage: cut $label at $axis = [format %.1f $position] um ([format %.1f $from]..[format %.1f $to] um):\
      $nets nets, capacity [format %.0f $capacity] tracks ($shares), [format %.0f [expr {100.0 * $nets / max($capacity, 1.0)}]]%"
  }
}

# Print the placed utilization of the top's bands, below and above the slices, less the macros
proc report_band_fill {stage} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set slices [find_macros $::env(SLICE_MASTER)]
  if {[llength $slices] == 0} {
    return
  }
  set slice_bottom [expr {double([[[lindex $slices 0] getBBox] yMin]) / $dbu}]
  set slice_top [expr {double([[[lindex $slices 0] getBBox] yMax]) / $dbu}]
  set width [expr {double([$core dx]) / $dbu}]
  set bands [dict create south [list [expr {double([$core yMin]) / $dbu}] $slice_bottom] \
    north [list $slice_top [expr {double([$core yMax]) / $dbu}]]]
  foreach band {south north} {
    lassign [dict get $bands $band] low high
    set area [expr {$width * ($high - $low)}]
    set cells 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set box [$inst getBBox]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      if {$y < $low || $y > $high || [$master isFiller]} {
        continue
      }
      set inst_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      if {[$master isBlock]} {
        set area [expr {$area - ([$master getWidth] / $dbu + 2 * $::env(MACRO_HALO)) * ([$master getHeight] / $dbu + 2 * $::env(MACRO_HALO_Y))}]
      } else {
        set cells [expr {$cells + $inst_area}]
      }
    }
    puts "$stage: $band band [format %.1f [expr {$high - $low}]] um, cells [format %.0f $cells] um2 in\
      [format %.0f $area] um2 free of macros, [format %.1f [expr {100.0 * $cells / $area}]]%"
  }
}

# Find the cut lines of this level: across each memory of a slice, and at the top through the
# north band between slices, through each memory and at the east edge of the register block's
# place over the west slice's memory column
proc level_cut_lines {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_lx [expr {double([$core xMin]) / $dbu}]
  set core_ux [expr {double([$core xMax]) / $dbu}]
  set core_uy [expr {double([$core yMax]) / $dbu}]
  set lines {}
  if {$::env(SLICE_MASTER) eq ""} {
    set index 0
    foreach memory [find_macros $::env(SRAM_MASTER)] {
      set box [$memory getBBox]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      lappend lines [list "memory $index" y $y $core_lx $core_ux]
      incr index
    }
    return $lines
  }

  set slices [find_macros $::env(SLICE_MASTER)]
  set band_bottom 0.0
  foreach slice $slices {
    set band_bottom [expr {max($band_bottom, double([[$slice getBBox] yMax]) / $dbu)}]
  }
  for {set k 1} {$k < [llength $slices]} {incr k} {
    set west [expr {double([[[lindex $slices [expr {$k - 1}]] getBBox] xMax]) / $dbu}]
    set east [expr {double([[[lindex $slices $k] getBBox] xMin]) / $dbu}]
    lappend lines [list "slices [expr {$k - 1}]-$k" x [expr {($west + $east) / 2.0}] $band_bottom $core_uy]
  }
  set index 0
  foreach memory [find_macros $::env(SRAM_MASTER)] {
    set box [$memory getBBox]
    lappend lines [list "memory $index" x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] $band_bottom $core_uy]
    incr index
  }
  set sram [[ord::get_db] findMaster $::env(SRAM_MASTER)]
  set west [expr {double([[[lindex $slices 0] getBBox] xMin]) / $dbu}]
  set register_edge [expr {$west + double([$sram getWidth]) / $dbu + $::env(MACRO_HALO)}]
  lappend lines [list "register" x $register_edge $band_bottom $core_uy]
  return $lines
}

# List the clock gates, cells of the kit's gate with its pins CLK, GATE, SCE and GCLK, in name order
proc clock_gates {} {
  return [find_macros $::env(CLOCK_GATE_CELL)]
}

proc clock_gate {inst} {
  return [expr {[[$inst getMaster] getName] eq $::env(CLOCK_GATE_CELL)}]
}

# List the clock nets above the leaf buffers: each clock net that feeds a buffer, an inverter, a
# clock gate or a clock pin of one of the given blocks, even where it also clocks registers, and
# the output net of every clock gate, which the tree step leaves driving tree cells alone
proc clock_trunk_nets {{blocks {}}} {
  set trunks {}
  foreach gate [clock_gates] {
    set net [[$gate findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      lappend trunks $net
    }
  }
  foreach net [sta::find_all_clk_nets] {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        set tree [expr {[$master getName] in $blocks}]
      } elseif {[clock_gate $inst]} {
        set tree 1
      } else {
        set lib_cell [lindex [get_lib_cells */[$master getName]] 0]
        set tree [expr {$lib_cell ne "" && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])}]
      }
      if {$tree} {
        lappend trunks $net
        break
      }
    }
  }
  return [lsort -unique -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $trunks]
}

# Read the metal patches of the routed nets from a DEF, since the wire paths leave them out. Give
# the patches by net and the count of patch lines that could not be read.
proc read_wire_patches {def_file} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set patches [dict create]
  set unread 0
  set scale 1.0
  set in_nets 0
  set net_name ""
  set channel [open $def_file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
      set scale [expr {double($dbu) / $units}]
    }
    if {!$in_nets} {
      set in_nets [string match "NETS *" $line]
      continue
    }
    if {[string match "END NETS*" $line]} {
      break
    }
    regexp {^\s*- (\S+)} $line -> net_name
    if {[string first " RECT " $line] < 0} {
      continue
    }
    if {![regexp {(?:ROUTED|NEW) (\S+) .*\( (-?\d+) (-?\d+)[^)]*\) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line -> layer x y x1 y1 x2 y2]} {
      incr unread
      continue
    }
    dict lappend patches $net_name [list $layer {*}[lmap value [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]] {expr {round($value * $scale)}}]]
  }
  close $channel
  return [list $patches $unread]
}

# Sort the clock tree cells from the registers and memories that the clocks reach
proc tree_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return [expr {[$master getName] ne $::env(SRAM_MASTER)}]
  }
  if {[clock_gate $inst]} {
    return 1
  }
  set lib_cell [lindex [get_lib_cells */[$master getName]] 0]
  return [expr {$lib_cell ne "" && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])}]
}

# Give the lowest routing level among some pin shapes
proc lowest_level {boxes} {
  set level 99
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > 0} {
      set level [expr {min($level, [$layer getRoutingLevel])}]
    }
  }
  return $level
}

# Size the pin access of the trunks. A trunk of the rule clears its width and twice its spacing of
# Metal4, which spans three tracks, so where the tracks over a pin are taken its via stack stands
# up to three tracks beyond the pin's edge, and the Metal3 jog out to it ends half a wire width
# further. The longest piece is that reach on both sides of the longest Metal1 input pin of a tree
# cell, along which the router may run its jog.
proc size_pin_access {trunks} {
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set pitch [[$tech findLayer Metal4] getPitch]
  set corridor [expr {round(([dict get $::clock_ndr_width Metal4] + 2 * [dict get $::clock_ndr_spacing Metal4]) * $dbu)}]
  set tracks [expr {int(ceil(double($corridor) / $pitch))}]
  set ::trunk_reach [expr {$tracks * $pitch + [[$tech findLayer Metal3] getWidth] / 2}]
  set widest_pin 0
  set widest_name ""
  foreach net $trunks {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || ![tree_cell $inst]} {
        continue
      }
      set box [$iterm getBBox]
      set side [expr {max([$box dx], [$box dy])}]
      if {$side > $widest_pin} {
        set widest_pin $side
        set widest_name "[[$inst getMaster] getName] [[$iterm getMTerm] getName]"
      }
    }
  }
  set ::trunk_longest_access [expr {$widest_pin + 2 * $::trunk_reach}]
  return [dict create pitch $pitch corridor $corridor tracks $tracks widest_pin $widest_pin widest_name $widest_name]
}

# Say whether a piece is pin access: short, and within reach of one of the net's pins
proc access {piece pins} {
  lassign $piece xl yl xh yh
  if {max($xh - $xl, $yh - $yl) > $::trunk_longest_access} {
    return 0
  }
  foreach pin $pins {
    if {$xl >= [$pin xMin] - $::trunk_reach && $xh <= [$pin xMax] + $::trunk_reach
        && $yl >= [$pin yMin] - $::trunk_reach && $yh <= [$pin yMax] + $::trunk_reach} {
      return 1
    }
  }
  return 0
}

# Say whether a box lies wholly under some pieces. The box is cut at the edges of the pieces, and
# each cell of the cut must lie under one of them.
proc under {box pieces} {
  lassign $box xl yl xh yh
  set overlapping {}
  set xs [list $xl $xh]
  set ys [list $yl $yh]
  foreach other $pieces {
    lassign $other oxl oyl oxh oyh
    if {$oxl < $xh && $oxh > $xl && $oyl < $yh && $oyh > $yl} {
      lappend overlapping $other
      lappend xs [expr {max($xl, min($xh, $oxl))}] [expr {max($xl, min($xh, $oxh))}]
      lappend ys [expr {max($yl, min($yh, $oyl))}] [expr {max($yl, min($yh, $oyh))}]
    }
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  for {set i 1} {$i < [llength $xs]} {incr i} {
    set x [expr {([lindex $xs $i-1] + [lindex $xs $i]) / 2.0}]
    for {set j 1} {$j < [llength $ys]} {incr j} {
      set y [expr {([lindex $ys $j-1] + [lindex $ys $j]) / 2.0}]
      set found 0
      foreach other $overlapping {
        lassign $other oxl oyl oxh oyh
        if {$x > $oxl && $x < $oxh && $y > $oyl && $y < $oyh} {
          set found 1
          break
        }
      }
      if {!$found} {
        return 0
      }
    }
  }
  return 1
}

# Say whether a narrow piece lies in metal of the rule's width: under the net's pieces of the
# rule's width, as where the router joins two trunk pieces that stand a few nanometres apart, or,
# widened to the rule across its length, flush with either side or centred, under itself and those
# pieces, as where it fills the notch between two of them
proc covered {piece wide_pieces rule_width} {
  if {[under $piece $wide_pieces]} {
    return 1
  }
  lassign $piece xl yl xh yh
  set pieces [concat $wide_pieces [list $piece]]
  if {$xh - $xl < $yh - $yl} {
    foreach start [list $xl [expr {$xh - $rule_width}] [expr {($xl + $xh - $rule_width) / 2}]] {
      if {[under [list $start $yl [expr {$start + $rule_width}] $yh] $pieces]} {
        return 1
      }
    }
  } else {
    foreach start [list $yl [expr {$yh - $rule_width}] [expr {($yl + $yh - $rule_width) / 2}]] {
      if {[under [list $xl $start $xh [expr {$start + $rule_width}]] $pieces]} {
        return 1
      }
    }
  }
  return 0
}

# Sort the wire below Metal4 into groups that join by metal or vias, each item a list of its
# layers and its box, and give each item its group
proc low_groups {items} {
  set count [llength $items]
  set group {}
  for {set i 0} {$i < $count} {incr i} {
    lappend group $i
  }
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $items $i] layers xl yl xh yh
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $items $j] other_layers oxl oyl oxh oyh
      if {$oxl > $xh || $oxh < $xl || $oyl > $yh || $oyh < $yl} {
        continue
      }
      if {[llength [lmap layer $layers {expr {$layer in $other_layers ? $layer : [continue]}}]] == 0} {
        continue
      }
      set a [lindex $group $i]
      set b [lindex $group $j]
      if {$a != $b} {
        set group [lmap g $group {expr {$g == $b ? $a : $g}}]
      }
    }
  }
  return $group
}

# Say whether a box touches another
proc touches {box pin} {
  lassign $box xl yl xh yh
  return [expr {$xl <= [$pin xMax] && $xh >= [$pin xMin] && $yl <= [$pin yMax] && $yh >= [$pin yMin]}]
}

# Measure a trunk's routed wire by layer, and hold what lies below Metal4 or under the rule's width
# to the pin access. The patches are the net's own from read_wire_patches. The faults are the pieces
# that break the rule, each a layer and a box.
proc trunk_wire {net patches} {
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set trunk_level [[$tech findLayer Metal4] getRoutingLevel]
  set paths [odb::dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set wire [$net getWire]
  set layer_totals [dict create]
  set faults {}
  set pins [concat [lmap iterm [$net getITerms] {$iterm getBBox}] [lmap bterm [$net getBTerms] {$bterm getBBox}]]
  set total 0
  set low 0
  set stray 0
  set longest 0
  set narrow 0
  set tapered 0
  set low_layers {}
  set pieces [dict create]
  set low_items {}
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {![$shape isVia]} {
        set layer [$shape getTechLayer]
        dict lappend pieces [$layer getName] $box
        if {[$layer getRoutingLevel] < $trunk_level} {
          lappend low_items [list [list [$layer getName]] {*}$box]
        }
        continue
      }
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      if {[[$via getTopLayer] getRoutingLevel] < $trunk_level} {
        lappend low_items [list [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]] {*}$box]
      }
    }
  }

  foreach patch $patches {
    set layer [$tech findLayer [lindex $patch 0]]
    dict lappend pieces [$layer getName] [lrange $patch 1 end]
    if {[$layer getRoutingLevel] < $trunk_level} {
      lappend low_items [list [list [$layer getName]] {*}[lrange $patch 1 end]]
    }
  }

  # Count the pins below Metal4 that each group of low wire reaches. Pin access reaches one, and
  # stays within reach of it.
  set low_pins {}
  foreach iterm [$net getITerms] {
    if {[lowest_level [concat {*}[lmap mpin [[$iterm getMTerm] getMPins] {$mpin getGeometry}]]] < $trunk_level} {
      lappend low_pins [$iterm getBBox]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[lowest_level [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]]] < $trunk_level} {
      lappend low_pins [$bterm getBBox]
    }
  }
  set groups [low_groups $low_items]
  set reached [dict create]
  foreach item $low_items g $groups {
    foreach pin $low_pins {
      if {[touches [lrange $item 1 end] $pin]} {
        dict set reached $g $pin 1
      }
    }
  }
  set joined 0
  set loose 0
  set single {}
  foreach g [lsort -unique $groups] {
    set count [expr {[dict exists $reached $g] ? [dict size [dict get $reached $g]] : 0}]
    if {$count == 1} {
      dict set single $g [dict keys [dict get $reached $g]]
    } elseif {$count > 1} {
      incr joined
    } else {
      incr loose
    }
  }
  set item_group [dict create]
  foreach item $low_items g $groups {
    dict set item_group [lrange $item 1 end] $g
  }
  dict for {layer_name layer_pieces} $pieces {
    set layer [$tech findLayer $layer_name]
    set rule_width [expr {[dict exists $::clock_ndr_width $layer_name] ? round([dict get $::clock_ndr_width $layer_name] * $dbu) : 0}]
    set wide_pieces [lmap piece $layer_pieces {
      lassign $piece xl yl xh yh
      expr {min($xh - $xl, $yh - $yl) >= $rule_width ? $piece : [continue]}
    }]
    foreach piece $layer_pieces {
      lassign $piece xl yl xh yh
      set length [expr {max($xh - $xl, $yh - $yl)}]
      set total [expr {$total + $length}]
      dict incr layer_totals $layer_name $length
      if {[$layer getRoutingLevel] >= $trunk_level} {
        if {min($xh - $xl, $yh - $yl) < $rule_width && ![covered $piece $wide_pieces $rule_width]} {
          if {[access $piece $pins]} {
            incr tapered
          } else {
            incr narrow
            lappend faults [list $layer_name {*}$piece]
          }
        }
        continue
      }
      set low [expr {$low + $length}]
      set longest [expr {max($longest, $length)}]
      dict incr low_layers $layer_name $length
      set g [dict get $item_group $piece]
      if {![dict exists $single $g] || ![access $piece [dict get $single $g]]} {
        set stray [expr {$stray + $length}]
        lappend faults [list $layer_name {*}$piece]
      }
    }
  }
  return [dict create total $total low $low stray $stray longest $longest narrow $narrow tapered $tapered \
    joined $joined loose $loose low_layers $low_layers layer_totals $layer_totals faults $faults pieces $pieces]
}

# List the trunks whose routed wire breaks the rule, each with its measure from trunk_wire. The
# router's patches are read back from a DEF of the block, written for the purpose.
proc trunk_faults {trunks def_file} {
  write_def $def_file
  lassign [read_wire_patches $def_file] patches unread
  file delete $def_file
  size_pin_access $trunks
  set faults [dict create]
  foreach net $trunks {
    set name [$net getName]
    if {[$net getWire] eq "NULL"} {
      dict set faults $name [dict create faults {} pieces {}]
      continue
    }
    set measure [trunk_wire $net [expr {[dict exists $patches $name] ? [dict get $patches $name] : {}}]]
    if {[llength [dict get $measure faults]] > 0 || [dict get $measure joined] > 0 || [dict get $measure loose] > 0} {
      dict set faults $name $measure
    }
  }
  return $faults
}

# Cut a box on a layer where it meets some keep-out boxes, along its length, and give the parts
proc clear_pins {box keep_outs} {
  set parts [list $box]
  foreach keep_out $keep_outs {
    lassign $keep_out kxl kyl kxh kyh
    set cut {}
    foreach part $parts {
      lassign $part layer xl yl xh yh
      if {$xl >= $kxh || $xh <= $kxl || $yl >= $kyh || $yh <= $kyl} {
        lappend cut $part
      } elseif {$xh - $xl >= $yh - $yl} {
        if {$kxl > $xl} {
          lappend cut [list $layer $xl $yl $kxl $yh]
        }
        if {$kxh < $xh} {
          lappend cut [list $layer $kxh $yl $xh $yh]
        }
      } else {
        if {$kyl > $yl} {
          lappend cut [list $layer $xl $yl $xh $kyl]
        }
        if {$kyh < $yh} {
          lappend cut [list $layer $xl $kyh $xh $yh]
        }
      }
    }
    set parts $cut
  }
  return $parts
}

# Reroute the trunks whose wire breaks the rule, for a few rounds at most. Each round puts
# obstructions over the faulty pieces of every round so far, takes the wire off the faulty trunks,
# routes them in detail, and then takes the obstructions away and routes with the given command,
# which mends and counts what the obstructions left. The faults stand beside fixed metal, such as
# a power strap or the edge of a memory, or over a pin whose Metal4 tracks are taken, and the
# router repeats the same wire there unless it is kept off the spot. A narrow piece on Metal4 or
# above is where a via of the rule's width met that metal, so the trunk's own wire across it on
# Metal4 and Metal5 is obstructed too, to move the whole run. That wire is clear of every other
# net already. The obstructions are cut back to the rule's spacing from the trunk's own pins,
# which it must still reach.
proc repair_trunk_wire {stage trunks rounds route} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set trunk_level [[$tech findLayer Metal4] getRoutingLevel]
  set margin [expr {round([dict get $::clock_ndr_spacing Metal4] * $dbu)}]
  set boxes {}
  for {set round 1} {1} {incr round} {
    set faults [trunk_faults $trunks $::build/$stage.trunks.def]
    puts "$stage: [dict size $faults] trunks break the rule after [expr {$round - 1}] rounds of repair"
    dict for {name measure} $faults {
      set pieces [lmap piece [dict get $measure faults] {
        string cat [lindex $piece 0] " (" [join [lmap value [lrange $piece 1 end] {format %.3f [expr {double($value) / $dbu}]}]] ")"
      }]
      puts "$stage:   $name [join $pieces {, }]"
    }
    if {[dict size $faults] == 0 || $round > $rounds} {
      break
    }

    # Find the spots to keep the rerouted trunks off
    dict for {name measure} $faults {
      set net [$block findNet $name]
      set pins {}
      foreach box [concat [lmap iterm [$net getITerms] {$iterm getBBox}] [lmap bterm [$net getBTerms] {$bterm getBBox}]] {
        lappend pins [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
          [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
      }
      set spots {}
      foreach fault [dict get $measure faults] {
        lappend spots $fault
        lassign $fault layer_name fxl fyl fxh fyh
        if {[[$tech findLayer $layer_name] getRoutingLevel] < $trunk_level} {
          continue
        }
        dict for {layer_name layer_pieces} [dict get $measure pieces] {
          if {[[$tech findLayer $layer_name] getRoutingLevel] < $trunk_level} {
            continue
          }
          foreach piece $layer_pieces {
            lassign $piece xl yl xh yh
            if {$xl <= $fxh && $xh >= $fxl && $yl <= $fyh && $yh >= $fyl} {
              lappend spots [list $layer_name {*}$piece]
            }
          }
        }
      }
      foreach spot $spots {
        lappend boxes {*}[clear_pins $spot $pins]
      }
    }
    set boxes [lsort -unique $boxes]
    set obstructions {}
    foreach box $boxes {
      lassign $box layer_name xl yl xh yh
      lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer_name] $xl $yl $xh $yh]
    }

    # Route the trunks again around the obstructions, then without them
    global_route -start_incremental
    dict for {name measure} $faults {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
    foreach obstruction $obstructions {
      odb::dbObstruction_destroy $obstruction
    }
    {*}$route
  }
  return [dict size $faults]
}
