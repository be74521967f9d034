# Scan insertion

source flow/common.tcl

open_stage 2_pdn slow
set block [ord::get_db_block]
set db    [ord::get_db]

# Note the clock of every register
set clock_of [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    dict set clock_of [[sta::sta_to_db_inst $cell] getName] $name
  }
}

# Keep off the chains: listed modules, and flops fed by a tie or by a register of another clock
proc stays_off {inst} {
  set name [$inst getName]
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  set d [$inst findITerm D]
  set net [$d getNet]
  if {$net eq "NULL"} {
    return 1
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set source [$driver getInst]
    if {[string match sg13g2_tie* [[$source getMaster] getName]]} {
      return 1
    }
    if {[dict exists $::clock_of [$source getName]]
        && [dict get $::clock_of [$source getName]] ne [dict get $::clock_of $name]} {
      return 1
    }
  }
  return 0
}

# Swap each flop for its scan twin, with the enable on scan_en
set scan_map [dict create]
foreach pair $::env(SCAN_CELL_MAP) {
  lassign [split $pair :] plain scan
  dict set scan_map $plain $scan
}
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}
set swapped {}
set kept_off {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_map $master_name]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $clock_of $name]} {
    error "scan: $name has no clock"
  }
  if {[stays_off $inst]} {
    lappend kept_off $name
    continue
  }
  set scan_master [$db findMaster [dict get $scan_map $master_name]]
  set twin [odb::dbInst_create $block $scan_master ${name}__scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      set pin [[$iterm getMTerm] getName]
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SCE] connect $scan_enable
  set region [$inst getRegion]
  if {$region ne "NULL"} {
    $region addInst $twin
  }
  odb::dbInst_destroy $inst
  $twin rename $name
  lappend swapped $twin
}
global_connect
puts "scan: [llength $swapped] flops swapped, [llength $kept_off] kept off the chains"
foreach name $kept_off {
  puts "scan: kept off $name"
}

# Place roughly, to order the chains by location
global_placement -density $::env(PLACE_DENSITY)

# Return the centre of a port's pin and the edge it lies on
proc port_place {name} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [[ord::get_db_block] getDieArea]
  set pin [lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {[$box yMax] >= [$die yMax]} {
    set edge top
  } elseif {[$box yMin] <= [$die yMin]} {
    set edge bottom
  } elseif {[$box xMin] <= [$die xMin]} {
    set edge left
  } else {
    set edge right
  }
  return [list $x $y $edge]
}

# Walk flops ring by ring around a point, to and fro within each ring
proc walk_rings {entries ring_width order} {
  set rings [dict create]
  foreach entry $entries {
    lassign $entry distance angle inst
    dict lappend rings [expr {int($distance / $ring_width)}] [list $angle $inst]
  }
  set keys [lsort -integer [dict keys $rings]]
  if {$order eq "inwards"} {
    set keys [lreverse $keys]
  }
  set result {}
  set forward 1
  foreach key $keys {
    set ring [lsort -real -index 0 [dict get $rings $key]]
    if {!$forward} {
      set ring [lreverse $ring]
    }
    foreach entry $ring {
      lappend result [lindex $entry 1]
    }
    set forward [expr {!$forward}]
  }
  return $result
}

# Order each clock's flops into its chains by location
# Each chain takes a stripe of flops and runs ring by ring around its scan_out port, out
# through the half nearer scan_in and back through the other half, so both ends lie near the ports.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set ring_width $::env(SCAN_RING)
set chains_of [dict create]
foreach spec $::env(SCAN_CHAINS) {
  lassign [split $spec :] clock index
  dict lappend chains_of $clock $index
}
set chain_flops [dict create]
dict for {clock indexes} $chains_of {
  set ports {}
  foreach index $indexes {
    lassign [port_place "scan_out\[$index\]"] x y edge
    lappend ports [list $index $x $y $edge]
  }
  set across [expr {[lindex $ports 0 3] in {top bottom} ? 0 : 1}]
  set ports [lsort -real -index [expr {1 + $across}] $ports]

  set flops {}
  foreach inst $swapped {
    if {[dict get $clock_of [$inst getName]] eq $clock} {
      lassign [$inst getLocation] x y
      lappend flops [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $inst]
    }
  }
  set flops [lsort -real -index $across $flops]
  set count [llength $ports]
  set total [llength $flops]
  for {set k 0} {$k < $count} {incr k} {
    lassign [lindex $ports $k] index port_x port_y edge
    lassign [port_place "scan_in\[$index\]"] in_x in_y
    set stripe [lrange $flops [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
    if {[llength $stripe] < 2} {
      error "scan: chain $index has too few flops"
    }

    # Note each flop's distance from the port and its angle from the edge's inward normal
    set entries {}
    foreach entry $stripe {
      lassign $entry x y inst
      set dx [expr {$x - $port_x}]
      set dy [expr {$y - $port_y}]
      switch $edge {
        top    { set angle [expr {atan2($dx, -$dy)}] }
        bottom { set angle [expr {atan2(-$dx, $dy)}] }
        left   { set angle [expr {atan2($dy, $dx)}] }
        right  { set angle [expr {atan2(-$dy, -$dx)}] }
      }
      lappend entries [list [expr {hypot($dx, $dy)}] $angle $inst [expr {hypot($x - $in_x, $y - $in_y)}]]
    }

    # Halve the stripe by angle, and start in the half nearer the scan_in port
    set entries [lsort -real -index 1 $entries]
    set middle [expr {[llength $entries] / 2}]
    set first [lrange $entries 0 [expr {$middle - 1}]]
    set second [lrange $entries $middle end]
    set first_distance 0.0
    foreach entry $first {
      set first_distance [expr {$first_distance + [lindex $entry 3]}]
    }
    set second_distance 0.0
    foreach entry $second {
      set second_distance [expr {$second_distance + [lindex $entry 3]}]
    }
    if {$second_distance / [llength $second] < $first_distance / [llength $first]} {
      lassign [list $second $first] first second
    }
    set order [concat [walk_rings $first $ring_width outwards] [walk_rings $second $ring_width inwards]]

    # End on the nearest flop that is clocked straight from the port and drives at most one load
    # A gated clock arrives later and a loaded output is slower, and both lengthen the path to scan_out.
    set best -1
    set best_distance 1e30
    for {set position 0} {$position < [llength $order]} {incr position} {
      set inst [lindex $order $position]
      set q_net [[$inst findITerm Q] getNet]
      if {[llength [[[$inst findITerm CLK] getNet] getBTerms]] == 0
          || ($q_net ne "NULL" && [llength [$q_net getITerms]] + [llength [$q_net getBTerms]] > 2)} {
        continue
      }
      lassign [$inst getLocation] x y
      set distance [expr {hypot($x / $dbu - $port_x, $y / $dbu - $port_y)}]
      if {$distance < $best_distance} {
        set best $position
        set best_distance $distance
      }
    }
    if {$best >= 0} {
      set order [concat [lreplace $order $best $best] [list [lindex $order $best]]]
    }
    dict set chain_flops $index $order

    lassign [[lindex $order 0] getLocation] first_x first_y
    lassign [[lindex $order end] getLocation] last_x last_y
    puts "scan: chain $index on $clock, first flop\
      [format %.0f [expr {hypot($first_x / $dbu - $in_x, $first_y / $dbu - $in_y)}]] um from scan_in,\
      last flop [format %.0f [expr {hypot($last_x / $dbu - $port_x, $last_y / $dbu - $port_y)}]] um from scan_out"
  }
}

# Stitch each chain from its scan_in port to its scan_out port
dict for {index order} $chain_flops {
  set in_port  [$block findBTerm "scan_in\[$index\]"]
  set out_port [$block findBTerm "scan_out\[$index\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "scan: chain $index has no scan_in or scan_out port"
  }
  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$index"]
    $in_port connect $net
  }
  foreach inst $order {
    [$inst findITerm SCD] connect $net
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]__q"]
      [$inst findITerm Q] connect $net
    }
  }

  # Free the port from its tie cell
  set old [$out_port getNet]
  if {$old ne "NULL"} {
    $out_port disconnect
    if {[llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
      set tie [[lindex [$old getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old
    }
  }

  # Drive the port through a buffer of its own, since the last flop may also drive a functional port
  set buffer [odb::dbInst_create $block [$db findMaster $::env(SCAN_OUT_BUFFER)] "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block "scan_out_$index"]
  [$buffer findITerm X] connect $net
  $out_port connect $net
  puts "scan: chain $index has [llength $order] flops"
}

global_connect
save_stage 3_scan
