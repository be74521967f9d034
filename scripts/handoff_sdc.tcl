# Standalone constraints of one mode

set level $::env(LEVEL)
set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_SDC)
set corners {slow typ fast}
set build build/$level
set constraints constraints/$level
set grade [file rootname [file tail $::env(GRADE_DESIGN)]]

# Read each corner's cells and the level's routed netlist and wires, so that the port budgets
# resolve against the built tree at every corner, as sign-off times them
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}
read_verilog $build/6_final.v
link_design $level
foreach corner $corners {
  read_spef -corner $corner $build/6_final_$corner.spef
}
puts "handoff_sdc: $level, $mode mode, corners $corners"

# Return a SWIG object as the query that finds it by name
proc object_query {object} {
  if {![regexp {^_[0-9a-f]+_p_(\w+)$} $object -> type]} {
    return {}
  }
  switch $type {
    Pin {
      if {[$object is_top_level_port]} {
        return [list get_ports [get_full_name $object]]
      }
      return [list get_pins [get_full_name $object]]
    }
    Port { return [list get_ports [get_full_name $object]] }
    Instance { return [list get_cells [get_full_name $object]] }
    Net { return [list get_nets [get_full_name $object]] }
    Clock { return [list get_clocks [get_name $object]] }
    LibertyCell { return [list get_lib_cells [get_name $object]] }
  }
  error "handoff_sdc: no query for a $type"
}

# Write one argument: a query result as the query that made it, an object list as queries by
# name, anything else as it stands
proc argument_text {argument} {
  if {[dict exists $::queries $argument]} {
    return "\[[dict get $::queries $argument]\]"
  }
  if {[llength $argument] > 0 && [object_query [lindex $argument 0]] ne {}} {
    set groups [dict create]
    foreach object $argument {
      lassign [object_query $object] command name
      dict lappend groups $command $name
    }
    return [join [lmap {command names} $groups {
      set words [expr {[llength $names] == 1 ? [lindex $names 0] : $names}]
      string cat "\[$command " [list $words] "\]"
    }]]
  }
  if {[string is double -strict $argument] || [regexp {^-?[A-Za-z_][\w.]*$} $argument]} {
    return $argument
  }
  return [list $argument]
}

# Return the comment block above the SDC line that issued a command, with the code lines
# between them skipped. A line inside a proc of the SDC, such as port_budget, stands for the line
# that called the proc; the timer runs a script inside its own include_file.
proc call_comment {} {
  for {set depth [expr {[info frame] - 2}]} {$depth > 0} {incr depth -1} {
    set frame [info frame $depth]
    if {[dict get $frame type] eq "source"
        && (![dict exists $frame proc] || [dict get $frame proc] eq "::sta::include_file")} {
      break
    }
  }
  if {$depth == 0} {
    return {}
  }
  set file [dict get $frame file]
  if {![dict exists $::file_lines $file]} {
    set channel [open $file]
    dict set ::file_lines $file [split [read $channel] "\n"]
    close $channel
  }
  set lines [dict get $::file_lines $file]
  set comment {}
  for {set index [expr {[dict get $frame line] - 2}]} {$index >= 0} {incr index -1} {
    set text [string trim [lindex $lines $index]]
    if {$text eq ""} {
      break
    }
    if {[string index $text 0] eq "#"} {
      set comment [linsert $comment 0 $text]
    } elseif {[llength $comment]} {
      break
    }
  }
  return $comment
}

# Record each query with the words that made it, and each constraint with its arguments. The
# real command is called through a plain list, because the timer reads the calling frames as
# lists to name the SDC line of an exception.
set queries [dict create]
set file_lines [dict create]
set records {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks
    current_design} {
  rename ::$command ::handoff_real_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set call [linsert $args 0 handoff_real_COMMAND]
    set result [uplevel 1 $call]
    if {$result ne {} && ![dict exists $::queries $result] && ![regexp {_[0-9a-f]+_p_\w+} $args]} {
      dict set ::queries $result [string trim "COMMAND [join [lmap word $args {
        expr {[string is double -strict $word] || [regexp {^-\w+$} $word] ? $word : [list $word]}}]]"]
    }
    return $result
  }]
}
foreach command {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
    set_timing_derate set_max_transition set_max_capacitance set_max_fanout set_input_delay set_output_delay
    set_driving_cell set_load set_input_transition set_case_analysis set_multicycle_path set_false_path
    set_max_delay set_min_delay set_clock_groups set_disable_timing} {
  rename ::$command ::handoff_real_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set words [lmap argument $args {argument_text $argument}]
    lappend ::records [list [call_comment] "COMMAND [join $words]"]
    set call [linsert $args 0 handoff_real_COMMAND]
    return [uplevel 1 $call]
  }]
}

# Read the mode's constraints as sign-off does, after the tree
set ::clock_tree_built 1
if {[catch {uplevel #0 [list source $constraints/$mode.sdc]} message]} {
  puts $::errorInfo
  exit 1
}
puts "handoff_sdc: [llength $records] constraints recorded"

# Write them out with their comments, a blank line wherever the comment changes
file mkdir [file dirname $out]
set commit [exec git describe --always --dirty]
set channel [open $out.partial w]
puts $channel "# $level $mode mode at the grade of $grade, standalone"
puts $channel "#"
puts $channel "# Generated by scripts/handoff_sdc.tcl from $constraints/$mode.sdc of commit $commit, with"
puts $channel "# the sample period of designs/$grade.json, the long-life grade and the port budgets"
puts $channel "# written out as values. The budgets count from"
puts $channel "# the register nearest the mean clock arrival of the routed $level at the slow, typical"
puts $channel "# and fast corners. Do not edit; make handoff writes it again."
set last {}
foreach record $records {
  lassign $record comment text
  if {$comment ne $last} {
    puts $channel ""
    foreach line $comment {
      puts $channel $line
    }
    set last $comment
  }
  puts $channel $text
}
puts $channel ""
puts $channel "# Time the clocks through the built tree"
puts $channel "set_propagated_clock \[all_clocks\]"
close $channel
file rename -force $out.partial $out
puts "handoff_sdc: wrote $out"
