# Clock trunk check of a routed level

source flow/common.tcl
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

# Read the metal patches of the routed nets from the DEF
lassign [read_wire_patches $def_file] patches unread
puts "check_trunks: $level, $def_file"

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

# Size the pin access
set access_size [size_pin_access $trunks]
foreach key {pitch corridor tracks widest_pin widest_name} {
  set $key [dict get $access_size $key]
}
set reach $trunk_reach
set longest_access $trunk_longest_access
puts "check_trunks: pin access within [um $reach] um of a pin ($tracks Metal4 pitches of [um $pitch] um for a\
  [um $corridor] um trunk corridor, and half a Metal3 wire), in pieces of at most [um $longest_access] um ([um $widest_pin] um input pin of $widest_name\
  and the reach on both sides)"

# Measure each trunk's wire by layer, and hold what lies below Metal4 or under the rule's width to
# the pin access
set layer_totals [dict create]
set total_low 0
set total_stray 0
set longest_low 0
set net_faults [dict create]
foreach net $trunks {
  set name [$net getName]
  set net_rule [$net getNonDefaultRule]
  set rule_name [expr {$net_rule eq "NULL" ? "none" : [$net_rule getName]}]
  check [expr {$rule_name eq $clock_ndr_name}] "$name rule" "$rule_name"
  if {$rule_name ne $clock_ndr_name} {
    dict lappend net_faults $name "rule $rule_name"
  }

  set wire [$net getWire]
  if {$wire eq "NULL"} {
    check 0 "$name layers" "no routed wire"
    dict lappend net_faults $name "no routed wire"
    continue
  }
  set measure [trunk_wire $net [expr {[dict exists $patches $name] ? [dict get $patches $name] : {}}]]
  foreach key {total low stray longest narrow tapered joined loose low_layers} {
    set $key [dict get $measure $key]
  }
  dict for {layer_name length} [dict get $measure layer_totals] {
    dict incr layer_totals $layer_name $length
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
  if {$stray > 0 || $joined > 0 || $loose > 0} {
    dict lappend net_faults $name "[um $stray] um below Metal4 beyond pin access"
  }
  if {$narrow > 0} {
    dict lappend net_faults $name "$narrow narrow segments"
  }
}

# List each clock gate with its output net, which drives tree cells alone and is a trunk
set gates [clock_gates]
puts "check_trunks: [llength $gates] clock gates ($::env(CLOCK_GATE_CELL))"
foreach gate $gates {
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    check 0 "gate [$gate getName] output" "open"
    continue
  }
  set name [$net getName]
  set loads {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [[[$iterm getInst] getMaster] getName]
      if {![tree_cell [$iterm getInst]]} {
        incr registers
      }
    }
  }
  set faults [expr {[dict exists $net_faults $name] ? [dict get $net_faults $name] : {}}]
  if {$registers > 0} {
    lappend faults "$registers registers on the net"
  }
  if {$net ni $trunks} {
    lappend faults "not among the trunks"
  }
  check [expr {[llength $faults] == 0}] "gate [$gate getName] output $name as a trunk" \
    "[llength $loads] loads ([join [lsort -unique $loads] { }])[expr {[llength $faults] ? ", [join $faults {, }]" : ", rule, layers and width kept"}]"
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
