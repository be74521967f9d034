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
  source $::env(PLATFORM_DIR)/setRC.tcl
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

# List the clock nets above the leaf buffers: each clock net that feeds a buffer, an inverter, a
# clock gate or a clock pin of one of the given blocks, even where it also clocks registers
proc clock_trunk_nets {{blocks {}}} {
  set trunks {}
  foreach net [sta::find_all_clk_nets] {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        set tree [expr {[$master getName] in $blocks}]
      } elseif {[$inst findITerm GCLK] ne "NULL"} {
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
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $trunks]
}
