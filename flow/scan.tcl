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

# Part each clock's flops into vertical stripes, one a chain
set chains_of [dict create]
foreach spec $::env(SCAN_CHAINS) {
  lassign [split $spec :] clock index
  dict lappend chains_of $clock $index
}
set chain_flops [dict create]
dict for {clock indexes} $chains_of {
  set flops {}
  foreach inst $swapped {
    if {[dict get $clock_of [$inst getName]] eq $clock} {
      lassign [$inst getLocation] x y
      lappend flops [list $x $y $inst]
    }
  }
  set flops [lsort -integer -index 0 $flops]
  set count [llength $indexes]
  set total [llength $flops]
  for {set k 0} {$k < $count} {incr k} {
    set first [expr {$k * $total / $count}]
    set last  [expr {($k + 1) * $total / $count - 1}]
    set stripe [lrange $flops $first $last]

    # Go down the west half of the stripe and up the east half
    set middle [expr {[llength $stripe] / 2}]
    set west [lsort -integer -decreasing -index 1 [lrange $stripe 0 [expr {$middle - 1}]]]
    set east [lsort -integer -increasing -index 1 [lrange $stripe $middle end]]
    set order {}
    foreach entry [concat $west $east] {
      lappend order [lindex $entry 2]
    }
    dict set chain_flops [lindex $indexes $k] $order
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
