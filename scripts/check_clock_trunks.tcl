# Clock trunk check of a routed level

source $::env(GRADE_TCL)
set level $::env(LEVEL)
set passed 0
set failed 0

# Count and print one result
proc check {ok item detail} {
  if {$ok} {
    incr ::passed
    puts "check_trunks: pass  $item ($detail)"
  } else {
    incr ::failed
    puts "check_trunks: FAIL  $item ($detail)"
  }
}

proc um {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}

# Read the routed level and its clocks
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIBS_SLOW) {
  read_liberty $lib
}
set def_file $::env(TRUNK_DEF)
if {![file exists $def_file]} {
  puts "check_trunks: $def_file is missing"
  puts "0 passed, 1 failed"
  exit 1
}
read_def $def_file
read_sdc constraints/$level/func.sdc
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set trunk_level [[$tech findLayer Metal4] getRoutingLevel]

# Read the metal patches of the routed nets from the DEF, since the wire paths leave them out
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
puts "check_trunks: $level, $def_file"

# Sort the clock tree cells from the registers and memories that the clocks reach
proc tree_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return [expr {[$master getName] ne $::env(SRAM_MASTER)}]
  }
  if {[$inst findITerm GCLK] ne "NULL"} {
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

# Find the trunks: clock nets that feed at least one tree cell or block clock pin
set clock_nets [sta::find_all_clk_nets]
set trunks {}
set mixed {}
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $clock_nets] {
  set tree_loads 0
  set register_loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[tree_cell [$iterm getInst]]} {
      incr tree_loads
    } else {
      incr register_loads
    }
  }
  if {$tree_loads > 0} {
    lappend trunks $net
    if {$register_loads > 0} {
      lappend mixed [$net getName]
    }
  }
}
puts "check_trunks: [llength $clock_nets] clock nets, [llength $trunks] above the leaf buffers"
check [expr {[llength $trunks] > 0}] "clock trunks found" "[llength $trunks] nets"
check [expr {$unread == 0}] "metal patches read from the DEF" \
  "[llength [concat {*}[dict values $patches]]] patches on [dict size $patches] nets, $unread lines unread"
if {[llength $mixed] > 0} {
  puts "check_trunks: [llength $mixed] trunks also clock registers directly: [lrange $mixed 0 4]"
}

# Hold the trunk rule to the grade
set rule [$block findNonDefaultRule $clock_ndr_name]
set rule_errors {}
if {$rule eq "NULL"} {
  lappend rule_errors "no rule $clock_ndr_name"
} else {
  foreach layer_name $clock_ndr_layers {
    set layer_rule [$rule getLayerRule [$tech findLayer $layer_name]]
    if {$layer_rule eq "NULL"} {
      lappend rule_errors "$layer_name missing"
      continue
    }
    set width [expr {double([$layer_rule getWidth]) / $dbu}]
    set spacing [expr {double([$layer_rule getSpacing]) / $dbu}]
    if {abs($width - [dict get $clock_ndr_width $layer_name]) > 0.001
        || abs($spacing - [dict get $clock_ndr_spacing $layer_name]) > 0.001} {
      lappend rule_errors "$layer_name [format %.3f $width]/[format %.3f $spacing]"
    }
  }
}
check [expr {[llength $rule_errors] == 0}] "rule $clock_ndr_name as the grade gives" \
  "width and spacing on [join $clock_ndr_layers { }] [expr {[llength $rule_errors] ? [join $rule_errors {, }] : {match}}]"

# Size the pin access. A trunk of the rule clears its width and twice its spacing of Metal4, which
# spans three tracks, so where the tracks over a pin are taken its via stack stands up to three
# tracks beyond the pin's edge, and the Metal3 jog out to it ends half a wire width further. The
# longest piece is that reach on both sides of the longest Metal1 input pin of a tree cell, along
# which the router may run its jog.
set pitch [[$tech findLayer Metal4] getPitch]
set corridor [expr {round(([dict get $clock_ndr_width Metal4] + 2 * [dict get $clock_ndr_spacing Metal4]) * $dbu)}]
set tracks [expr {int(ceil(double($corridor) / $pitch))}]
set reach [expr {$tracks * $pitch + [[$tech findLayer Metal3] getWidth] / 2}]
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
set longest_access [expr {$widest_pin + 2 * $reach}]
puts "check_trunks: pin access within [um $reach] um of a pin ($tracks Metal4 pitches of [um $pitch] um for a\
  [um $corridor] um trunk corridor, and half a Metal3 wire), in pieces of at most [um $longest_access] um ([um $widest_pin] um input pin of $widest_name\
  and the reach on both sides)"

# Say whether a piece is pin access: short, and within reach of one of the net's pins
proc access {piece pins} {
  lassign $piece xl yl xh yh
  if {max($xh - $xl, $yh - $yl) > $::longest_access} {
    return 0
  }
  foreach pin $pins {
    if {$xl >= [$pin xMin] - $::reach && $xh <= [$pin xMax] + $::reach
        && $yl >= [$pin yMin] - $::reach && $yh <= [$pin yMax] + $::reach} {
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

# Measure each trunk's wire by layer, and hold what lies below Metal4 or under the rule's width to
# the pin access
set paths [odb::dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set layer_totals [dict create]
set total_low 0
set total_stray 0
set longest_low 0
foreach net $trunks {
  set name [$net getName]
  set net_rule [$net getNonDefaultRule]
  set rule_name [expr {$net_rule eq "NULL" ? "none" : [$net_rule getName]}]
  check [expr {$rule_name eq $clock_ndr_name}] "$name rule" "$rule_name"

  set wire [$net getWire]
  if {$wire eq "NULL"} {
    check 0 "$name layers" "no routed wire"
    continue
  }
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

  if {[dict exists $patches $name]} {
    foreach patch [dict get $patches $name] {
      set layer [$tech findLayer [lindex $patch 0]]
      dict lappend pieces [$layer getName] [lrange $patch 1 end]
      if {[$layer getRoutingLevel] < $trunk_level} {
        lappend low_items [list [list [$layer getName]] {*}[lrange $patch 1 end]]
      }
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
    set rule_width [expr {[dict exists $clock_ndr_width $layer_name] ? round([dict get $clock_ndr_width $layer_name] * $dbu) : 0}]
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
      }
    }
  }
  set total_low [expr {$total_low + $low}]
  set total_stray [expr {$total_stray + $stray}]
  set longest_low [expr {max($longest_low, $longest)}]
  set layers [join [lmap {layer length} $low_layers {string cat $layer " " [um $length]}] ", "]
  set detail "[um $total] um of wire, [um $low] um below Metal4"
  if {$low > 0} {
    append detail " ($layers, longest piece [um $longest] um, [um $stray] um of it beyond pin access)"
  }
  if {$joined > 0 || $loose > 0} {
    append detail ", $joined groups below Metal4 joining pins, $loose reaching none"
  }
  check [expr {$stray == 0 && $joined == 0 && $loose == 0}] "$name layers" $detail
  check [expr {$narrow == 0}] "$name width" "$narrow segments on Metal4 and above narrower than the rule beyond pin access,\
    $tapered tapers at pins"
}

set layer_figures {}
foreach layer [$tech getLayers] {
  if {[dict exists $layer_totals [$layer getName]]} {
    lappend layer_figures "[$layer getName] [um [dict get $layer_totals [$layer getName]]]"
  }
}
puts "check_trunks: $level, trunk wire by layer in um: [join $layer_figures {, }]"
puts "check_trunks: $level, [um $total_low] um of trunk wire below Metal4 in pieces of at most [um $longest_low] um,\
  [um $total_stray] um of it beyond pin access, [llength $trunks] trunks"
puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
