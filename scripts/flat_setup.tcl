# Timing setup of both levels, flat or with the slice views

set corner $::env(FLAT_CORNER)
set mode [expr {[info exists ::env(FLAT_MODE)] ? $::env(FLAT_MODE) : "func"}]
set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set slices {u_slice_0 u_slice_1 u_slice_2 u_slice_3}

# The top's build, constraints and sign-off run, and the folder of this check's files, which a
# changed top sets apart from the release's
proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}
set top_build [setting FLAT_TOP_BUILD build/polecat_acq]
set sdc_root [setting FLAT_SDC_ROOT .]
set top_signoff [setting FLAT_TOP_SIGNOFF polecat_acq]
set flat_dir [setting FLAT_DIR build/flat_timing]
set grade [setting FLAT_GRADE fast]
proc level_build {level} {
  return [expr {$level eq "polecat_acq" ? $::top_build : "build/$level"}]
}
if {![info exists hierarchical]} {
  set hierarchical 0
}

# Read the cells and the routed netlists, and link the top with the slice netlist or, in a
# hierarchical session, with the slice's timing view of this corner
set levels {acq_slice polecat_acq}
set libs $::env(FLAT_LIBS)
if {$hierarchical} {
  set levels polecat_acq
  lappend libs build/acq_slice/abstract/acq_slice_$corner.lib
}
foreach lib $libs {
  if {![file exists $lib]} {
    puts "$::script_name: $lib is missing"
    puts "0 passed, 1 failed"
    exit 1
  }
  read_liberty $lib
}
foreach level $levels {
  if {![file exists [level_build $level]/6_final.v]} {
    puts "$::script_name: [level_build $level]/6_final.v is missing"
    puts "0 passed, 1 failed"
    exit 1
  }
  read_verilog [level_build $level]/6_final.v
}
link_design polecat_acq

# Find each level's wires: sign-off's own extraction at this corner where it is newer than the
# routed level, else the flow's extraction of the routed level
proc find_parasitics {level} {
  if {$level eq "polecat_acq" && [info exists ::env(FLAT_TOP_SPEF)] && $::env(FLAT_TOP_SPEF) ne ""} {
    return [list $::env(FLAT_TOP_SPEF) "given in FLAT_TOP_SPEF"]
  }
  if {![file exists [level_build $level]/6_final.def]} {
    return {}
  }
  set routed [file mtime [level_build $level]/6_final.def]
  set name [expr {$level eq "polecat_acq" ? $::top_signoff : $level}]
  set candidates [concat [glob -nocomplain build/signoff/$name/parasitics/[dict get $::corner_names $::corner].spef] \
    [glob -nocomplain build/signoff_runs/$name/parasitics/[dict get $::corner_names $::corner].spef]]
  set best {}
  foreach path $candidates {
    set channel [open $path]
    set header [read $channel 200]
    close $channel
    if {[regexp "\\*DESIGN \"$level\"" $header] && [file mtime $path] > $routed
        && ($best eq {} || [file mtime $path] > [file mtime $best])} {
      set best $path
    }
  }
  if {$best ne {}} {
    return [list $best "sign-off extraction at the $::corner corner"]
  }
  set own $::flat_dir/${level}_$::corner.spef
  if {[file exists $own] && [file mtime $own] >= $routed} {
    return [list $own "the flow's extraction, with the wire capacitance of the $::corner corner"]
  }
  return {}
}

# Find the wires of the top and of the slice
set spef_files {}
foreach level [lreverse $levels] {
  set found [find_parasitics $level]
  if {$found eq {}} {
    puts "$::script_name: no extraction of $level newer than its routed database"
    puts "0 passed, 1 failed"
    exit 1
  }
  lassign $found path source
  puts "$::script_name: $level wires from $path ($source)"
  lappend spef_files $path
}

# Read the top's wires alone with the slice views, or else join both levels' wires into one flat
# SPEF. The timer does not join a net's wires across a slice pin, so a net that crosses one
# would lose the wires on the far side.
file mkdir $flat_dir
if {$hierarchical} {
  read_spef [lindex $spef_files 0]
} else {
  set joined $flat_dir/joined_$corner.spef
  set sources [lmap path [concat $spef_files scripts/join_spef.py] {list $path [file mtime $path]}]
  set stamp_file $joined.sources
  set stamp {}
  if {[file exists $joined] && [file exists $stamp_file]} {
    set channel [open $stamp_file]
    set stamp [read -nonewline $channel]
    close $channel
  }
  if {$stamp ne $sources} {
    exec python3 scripts/join_spef.py {*}$spef_files $joined {*}$slices >@ stdout
    set channel [open $stamp_file w]
    puts -nonewline $channel $sources
    close $channel
  } else {
    puts "$::script_name: joined wires from $joined"
  }
  read_spef $joined
}

# Return the worst slack of each boundary item over the paths through some slice pins, leaving
# out paths that start or end at a top port, whose budgets count from a mean clock arrival that
# differs between the flat and the hierarchical view. An item is the path's endpoint, or with
# by_entry the top pin that drives the path into a slice, with that slice's name. With to, the
# paths end at the pins, as they do at a slice view's inputs.
proc boundary_slacks {pins delay by_entry {to 0}} {
  set way [expr {$to ? "-to" : "-through"}]
  set ends [find_timing_paths $way $pins -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint]
  set worst [dict create]
  foreach path_end $ends {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    if {[$start is_top_level_port] || [$end is_top_level_port]} {
      continue
    }
    set item [get_full_name $end]
    if {$by_entry} {
      set item {}
      set previous {}
      foreach point [get_property $path_end points] {
        set name [get_full_name [get_property $point pin]]
        if {[regexp {^(u_slice_\d+)/} $name -> slice]} {
          if {$previous ne {}} {
            set item "$previous -> $slice"
            break
          }
        } else {
          set previous $name
        }
      }
    }
    set slack [get_property $path_end slack]
    if {$item ne {} && (![dict exists $worst $item] || $slack < [dict get $worst $item])} {
      dict set worst $item $slack
    }
  }
  return $worst
}

# List the slice data pins of one direction
proc slice_pins {direction} {
  set pins {}
  foreach slice $::slices {
    foreach pin [get_pins $slice/* -filter "direction == $direction"] {
      if {![string match */clk_* [get_full_name $pin]]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Read the mode's constraints with the tree's own delays, the port budgets against the mean
# arrival of the built tree
set ::clock_tree_built 1
read_sdc $sdc_root/constraints/polecat_acq/$mode.sdc
set_propagated_clock [all_clocks]
if {$hierarchical} {
  puts "$::script_name: $corner corner, $mode mode, $grade grade ($::env(GRADE_DESIGN)), propagated clocks, slices as their timing view"
  return
}

# Repeat the slice's ring read exception in every instance, because the top's constraints see
# the slice as a block
foreach slice $slices {
  set ring_memories [get_cells $slice/u_memory.g_sram*.u_sram.u_macro]
  set ring_captures [get_cells $slice/u_memory.rdo_data*]
  set_multicycle_path -setup 2 -from $ring_memories -to $ring_captures
  set_multicycle_path -hold 1 -from $ring_memories -to $ring_captures
}
puts "$::script_name: $corner corner, $mode mode, $grade grade ($::env(GRADE_DESIGN)), propagated clocks"
