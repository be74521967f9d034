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

# List the input pins of the leaf cells, whose short stubs below Metal4 are their pin access
proc leaf_pins {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [lindex [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0]
    if {$output eq "" || [$output getNet] eq "NULL" || [lsearch -exact $::trunks [$output getNet]] >= 0} {
      continue
    }
    if {[tree_cell $inst] && ![[$inst getMaster] isBlock]} {
      lappend boxes [$iterm getBBox]
    }
  }
  return $boxes
}

# Say whether a shape lies within reach of one of some pins
proc near {shape pins} {
  foreach pin $pins {
    if {[$shape xMin] >= [$pin xMin] - $::reach && [$shape xMax] <= [$pin xMax] + $::reach
        && [$shape yMin] >= [$pin yMin] - $::reach && [$shape yMax] <= [$pin yMax] + $::reach} {
      return 1
    }
  }
  return 0
}

# Measure each trunk's wire by layer, and its stubs at leaf pins
set reach [expr {round(1.0 * $dbu)}]
set paths [odb::dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set total_low 0
set total_access 0
set access_only 0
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
  set pins [leaf_pins $net]
  set all_pins [lmap iterm [$net getITerms] {$iterm getBBox}]
  set total 0
  set low 0
  set access 0
  set longest 0
  set narrow 0
  set tapered 0
  set low_layers {}
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        continue
      }
      set layer [$shape getTechLayer]
      set length [expr {max([$shape getDX], [$shape getDY])}]
      set total [expr {$total + $length}]
      if {[$layer getRoutingLevel] >= $trunk_level} {
        if {[dict exists $clock_ndr_width [$layer getName]]
            && min([$shape getDX], [$shape getDY]) < round([dict get $clock_ndr_width [$layer getName]] * $dbu)} {
          incr narrow
          incr tapered [near $shape $all_pins]
        }
        continue
      }
      set low [expr {$low + $length}]
      set longest [expr {max($longest, $length)}]
      dict incr low_layers [$layer getName] $length
      if {[near $shape $pins]} {
        set access [expr {$access + $length}]
      }
    }
  }
  set total_low [expr {$total_low + $low}]
  set total_access [expr {$total_access + $access}]
  set layers [join [lmap {layer length} $low_layers {string cat $layer " " [um $length]}] ", "]
  set detail "[um $total] um of wire, [um $low] um below Metal4"
  if {$low > 0} {
    append detail " ($layers, longest piece [um $longest] um, [um $access] um of it at leaf pins)"
  }
  if {$low > 0 && $access == $low} {
    incr access_only
  }
  check [expr {$low == 0}] "$name layers" $detail
  check [expr {$narrow == 0}] "$name width" "$narrow segments on Metal4 and above narrower than the rule, $tapered of them within 1 um of a pin"
}

puts "check_trunks: $level, [um $total_low] um of trunk wire below Metal4, [um $total_access] um of it\
  within 1 um of a leaf cell's input pin, [llength $trunks] trunks of which $access_only are low only at leaf pins"
puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
