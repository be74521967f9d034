# Timing of a level from its hand-off views

set level $::env(LEVEL)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set folder build/handoff
set views $folder/$level
set label $::env(HANDOFF_GRADE)

# Read the kit's cells and memories, the slice's own view at the top, and the level's netlist,
# wires and constraints, all from the hand-off folder
set libs $::env(HANDOFF_KIT_LIBS)
if {$level eq "polecat_acq"} {
  lappend libs $folder/acq_slice/acq_slice_$corner.lib
}
set inputs [list $views/$level.v $views/${level}_$corner.spef $views/${label}_$mode.sdc]
foreach path [concat $libs $inputs] {
  if {![file exists $path]} {
    puts "handoff_timing: $path is missing"
    exit 1
  }
}
foreach lib $libs {
  read_liberty $lib
}
read_verilog $views/$level.v
link_design $level
read_spef $views/${level}_$corner.spef
read_sdc $views/${label}_$mode.sdc

# Find the worst path of one kind over every path group
proc worst_path {delay} {
  set worst {}
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq {} || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path_end endpoint]]]
    }
  }
  return $worst
}

# Report setup and hold
foreach {kind delay} {setup max hold min} {
  lassign [worst_path $delay] slack endpoint
  puts [format "handoff_timing: %s %s %s %s worst %.3f ns at %s" $label $mode $corner $kind $slack $endpoint]
}

# Find the worst transition on data nets and on clock nets, each against the grade's limit for
# its kind, and the pin that the timer's own check ranks worst against every limit it applies
set channel [open $views/${label}_$mode.sdc]
set sdc_text [read $channel]
close $channel
set limits [dict create]
foreach kind {data clock} {
  if {![regexp "set_max_transition -${kind}_path (\\S+)" $sdc_text -> limit]} {
    puts "handoff_timing: no $kind transition limit in the constraints"
    exit 1
  }
  dict set limits $kind $limit
}
set worst [dict create]
set port_pins {}
set ports [[sta::top_instance] pin_iterator]
while {[$ports has_next]} {
  lappend port_pins [$ports next]
}
$ports finish
foreach pin [concat [get_pins -hierarchical *] $port_pins] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew >= 1e20} {
    continue
  }
  set kind [expr {[sta::is_clock $pin] ? "clock" : "data"}]
  if {![dict exists $worst $kind] || $slew > [lindex [dict get $worst $kind] 0]} {
    dict set worst $kind [list $slew $pin]
  }
}
foreach kind {data clock} {
  lassign [dict get $worst $kind] slew pin
  set net [get_nets -quiet -of_objects $pin]
  set name [expr {$net eq "" ? [get_full_name $pin] : [get_full_name $net]}]
  puts [format "handoff_timing: %s %s %s %s transition worst %.3f ns on %s at %s, limit %s ns" $label $mode $corner \
    $kind $slew $name [get_full_name $pin] [dict get $limits $kind]]
}
report_check_types -max_slew -verbose -digits 3
puts [format "handoff_timing: %s %s %s timer's worst transition slack %.3f ns against a limit of %.3f ns" $label $mode \
  $corner [sta::max_slew_check_slack] [sta::max_slew_check_limit]]
