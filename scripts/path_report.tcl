# Critical paths of one level

# Stop with a message
proc fail {message} {
  puts "path_report: error: $message"
  exit 1
}

# Read a setting or its default
proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

# Format a time in ns
proc ns {value} {
  return [format %.3f [expr {abs($value) < 0.0005 ? 0.0 : $value}]]
}

# Check the settings and inputs
foreach name {LEVEL PATH_NETLIST PATH_SPEF PATH_LIBS GRADE_DESIGN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set level $::env(LEVEL)
set netlist $::env(PATH_NETLIST)
set spef $::env(PATH_SPEF)
set libs $::env(PATH_LIBS)
set design $::env(GRADE_DESIGN)
set clocks [setting PATH_CLOCKS propagated]
set threshold [setting PATH_THRESHOLD 0.0]
set shown [setting PATH_GROUPS 30]
set sdc constraints/$level/func.sdc
if {$clocks ni {ideal propagated}} {
  fail "PATH_CLOCKS is $clocks, not ideal or propagated"
}
if {![string is double -strict $threshold] || ![string is integer -strict $shown]} {
  fail "PATH_THRESHOLD ($threshold) or PATH_GROUPS ($shown) is not a number"
}
foreach path [concat $libs $netlist $spef $sdc $design build/grade/grade.sdc] {
  if {![file exists $path]} {
    fail "$path is missing"
  }
}

# Read the grade's sample period
set channel [open $design]
set text [read $channel]
close $channel
if {![regexp {"port":\s*"clk_sample",\s*"period_ns":\s*([0-9.]+)} $text -> grade_period]} {
  fail "$design gives no period for clk_sample"
}

# Read the cells, netlist and wires
puts "path_report: reading $level from $netlist"
foreach lib $libs {
  if {[catch {read_liberty $lib} message]} {
    fail "cannot read $lib: $message"
  }
}
if {[catch {read_verilog $netlist} message] || [catch {link_design $level} message]} {
  fail "cannot link $level from $netlist: $message"
}
puts "path_report: reading wires from $spef"
sta::redirect_string_begin
set failed [catch {read_spef $spef} message]
set spef_text [sta::redirect_string_end]
if {$failed} {
  fail "cannot read $spef: $message"
}
set spef_warnings [regexp -all -line {^Warning} $spef_text]
foreach line [lrange [split [string trim $spef_text] "\n"] 0 4] {
  puts "path_report: spef: $line"
}

# Count the drivers without wires
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation_text [sta::redirect_string_end]
set bare_spares 0
set bare_others {}
foreach line [split $annotation_text "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> driver]} {
    if {[string match spare_* $driver]} {
      incr bare_spares
    } else {
      lappend bare_others $driver
    }
  }
}
set text "path_report: check: drivers without wires: spare cells $bare_spares, others [llength $bare_others]"
if {[llength $bare_others]} {
  append text " ([join [lrange $bare_others 0 4] {, }])"
}
puts $text

# Stop where the wires do not fit the netlist. Spare cells and unused inputs have no wires,
# and a SPEF of another netlist names nets and pins that this one lacks.
set net_count [llength [get_nets *]]
if {$spef_warnings || [llength $bare_others] > 0.01 * $net_count} {
  fail "$spef does not fit $netlist: $spef_warnings warnings, [llength $bare_others] of $net_count nets without wires"
}

# Read the functional constraints. With propagated clocks the port budgets count from the
# built tree's mean arrival, as at sign-off. An error stops the report, since the paths would
# be timed against part of the mode.
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
puts "path_report: reading $sdc with GRADE_DESIGN=$design"
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set sdc_text [sta::redirect_string_end]
set sdc_warnings 0
foreach line [split [string trim $sdc_text] "\n"] {
  if {$line ne ""} {
    puts "path_report: sdc: $line"
  }
  if {[string match Warning* $line]} {
    incr sdc_warnings
  }
}
if {$failed} {
  fail "cannot read $sdc: $message"
}
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# Check the sample period
set sample_clock [get_clocks -quiet clk_sample]
if {$sample_clock eq ""} {
  fail "$sdc creates no clk_sample"
}
set sample_period [get_property $sample_clock period]
if {abs($sample_period - $grade_period) > 0.0005} {
  fail "clk_sample has a period of $sample_period ns, the grade $grade_period ns"
}

# Take the port budgets, uncertainties and held ports as the timer holds them
set written [file tempfile written_sdc .sdc]
close $written
write_sdc -digits 4 $written_sdc
set channel [open $written_sdc]
set written_text [read $channel]
close $channel
file delete $written_sdc
set external [dict create]
set uncertainty [dict create]
set held {}
foreach line [split $written_text "\n"] {
  if {[regexp {^set_(input|output)_delay\s+(\S+)\s+-clock\s+\[get_clocks\s+\{([^\}]+)\}\](.*)\[get_ports\s+\{(.*)\}\]\s*$} \
      $line -> way value clock options names]} {
    if {[string match *-min* $options] && ![string match *-max* $options]} {
      continue
    }
    foreach name $names {
      dict set external $way,$name [list $value $clock]
    }
  } elseif {[regexp {^set_clock_uncertainty\s+-setup\s+(\S+)\s+(?:\[get_clocks\s+\{)?([^\s\}\]]+)} $line -> value clock]} {
    dict set uncertainty $clock $value
  } elseif {[regexp {^set_case_analysis\s+\S+\s+\[get_ports\s+\{(.*)\}\]} $line -> names]} {
    lappend held {*}$names
  }
}

# Describe the run
set clock_periods {}
foreach clock [all_clocks] {
  lappend clock_periods "[get_name $clock] [ns [get_property $clock period]] ns"
}
puts "path_report: $level, func mode, slow corner, [file tail $design], clocks $clocks ([join $clock_periods {, }])"
puts "path_report: netlist $netlist"
puts "path_report: wires $spef"
puts "path_report: threshold [ns $threshold] ns, $sdc_warnings constraint warnings"

# Report the timer's constraint checks
sta::redirect_string_begin
check_setup -verbose
set check_text [sta::redirect_string_end]
set check_warnings 0
set category {}
foreach line [split $check_text "\n"] {
  if {[regexp {^Warning: (.*)$} $line -> category]} {
    set spares($category) 0
    set others($category) {}
    incr check_warnings
  } elseif {$category ne {} && [regexp {^\s+(\S+)} $line -> item]} {
    if {[string match spare_* $item]} {
      incr spares($category)
    } else {
      lappend others($category) $item
    }
  }
}
foreach category [lsort [array names spares]] {
  set text "path_report: check: $category Spare cells $spares($category), others [llength $others($category)]"
  if {[llength $others($category)]} {
    append text " ([join [lrange $others($category) 0 4] {, }])"
  }
  puts $text
}

# Report the transition at the slice views' clock pins. With ideal clocks the timer still
# reads a view's insertion delay at the pin's real transition, which on a placed top's
# unbuilt clock net lies far outside the view's table and makes the slice inputs too tight.
if {$clocks eq "ideal"} {
  foreach slice [get_cells -quiet -filter "ref_name == acq_slice"] {
    foreach pin [get_pins -of_objects $slice -filter "direction == input"] {
      if {[sta::is_clock $pin]} {
        puts "path_report: check: ideal clocks reach [get_full_name $pin] with a transition of\
          [ns [get_property $pin slew_max]] ns, at which the slice view's insertion delay is read"
      }
    }
  }
}

# Drop a bit index and the synthesis suffix
proc strip_index {name} {
  regsub {\$_.*$} $name {} name
  if {[regsub {\[\d+\]$} $name {} stem]} {
    return "$stem*"
  }
  return $name
}

# Name an endpoint's group
proc endpoint_group {pin} {
  if {[$pin is_top_level_port]} {
    return [strip_index [get_full_name $pin]]
  }
  set group [strip_index [get_full_name [$pin instance]]]
  set port [get_property $pin lib_pin_name]
  if {$port ne "D"} {
    append group /[strip_index $port]
  }
  return $group
}

# Search for paths and keep the warnings
set timer_warnings {}
proc timed_paths {args} {
  sta::redirect_string_begin
  set failed [catch {find_timing_paths {*}$args} result]
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {$line ne "" && $line ni $::timer_warnings} {
      lappend ::timer_warnings $line
    }
  }
  if {$failed} {
    fail "path search failed: $result"
  }
  return $result
}

# Split a path into cell and wire delay
proc path_detail {path_end} {
  set points [get_property $path_end points]
  set start [get_property [lindex $points 0] pin]
  set first [get_property [lindex $points 0] arrival]
  set edge_time 0.0
  set clock_name {}
  set mark ^
  if {[regexp {^\S+ \S+ \S+ (\S+) ([\^v]) } [[$path_end path] tag] -> clock_name mark]
      && [set clock [sta::find_clock $clock_name]] ne "NULL"} {
    set edge_time [sta::time_sta_ui [lindex [$clock waveform] [expr {$mark eq "^" ? 0 : 1}]]]
  }
  set cell 0.0
  set wire 0.0
  set depth 0
  set buffers 0
  set previous $first
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set delay [expr {$arrival - $previous}]
    set previous $arrival
    if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
      set cell [expr {$cell + $delay}]
      incr depth
      if {[string match {sg13g2_buf_*} [get_property [$pin instance] ref_name]]} {
        incr buffers
      }
    } else {
      set wire [expr {$wire + $delay}]
    }
  }
  set launcher [expr {[$start is_top_level_port] ? "" : [get_full_name [$start instance]]}]
  set capture [sta::time_sta_ui [$path_end target_clk_delay]]
  set bounded [$path_end is_path_delay]
  if {$bounded} {
    set capture 0.0
  }
  return [dict create slack [get_property $path_end slack] arrival [sta::time_sta_ui [$path_end data_arrival_time]] \
    first $first edge $edge_time clock_name $clock_name mark $mark launcher $launcher \
    depth $depth buffers $buffers cell $cell wire $wire capture $capture bounded $bounded \
    start [get_full_name [get_property $path_end startpoint]] end [get_full_name [get_property $path_end endpoint]]]
}

# Find a clock edge's latest arrival at a pin
proc clock_arrival {pin clock_name mark} {
  set latest {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> clock edge_mark]
        && $clock eq $clock_name && $edge_mark eq $mark} {
      set arrival [sta::time_sta_ui [$path arrival]]
      if {$latest eq {} || $arrival > $latest} {
        set latest $arrival
      }
    }
  }
  $paths finish
  return $latest
}

# Add the launch latency, from the launching instance's clock pin or, for a port, from the
# register that its input delay refers to. Reading a pin's arrivals frees the timer's path
# ends, so this runs only after a search's path ends are done with. The arrivals kept at the
# pins of ideal clocks are no latency, and the crossings and raw resets are bounded with
# set_max_delay -ignore_clock_latency, so neither kind of path gets one.
proc add_launch {detail} {
  set launch 0.0
  dict with detail {
    if {$bounded || $::clocks eq "ideal"} {
      if {$launcher ne ""} {
        set cell [expr {$cell + $first - $edge}]
      }
    } elseif {$launcher eq ""} {
      if {[dict exists $::external input,$start]} {
        set launch [expr {$first - $edge - [lindex [dict get $::external input,$start] 0]}]
      }
    } else {
      foreach pin [get_pins -of_objects [get_cells $launcher] -filter "direction == input"] {
        if {[sta::is_clock $pin] && [set pin_arrival [clock_arrival $pin $clock_name $mark]] ne {}} {
          set launch [expr {$pin_arrival - $edge}]
          set cell [expr {$cell + $first - $pin_arrival}]
          break
        }
      }
    }
  }
  dict set detail launch $launch
  return $detail
}

# Format a group's line
proc group_line {tag rank group count detail} {
  dict with detail {
    set skew bound
    if {!$bounded} {
      set skew [ns [expr {$capture - $launch}]]
    }
    return [format "path_report: %-6s %3d %8s %8s %5d %4d %7s %7s %7s %7s  %s  (%s -> %s)" $tag $rank [ns $slack] \
      [ns $arrival] $depth $buffers [ns $cell] [ns $wire] $skew $count $group $start $end]
  }
}

# Time every endpoint
puts "path_report: timing setup at every endpoint"
set ends [timed_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
if {![llength $ends]} {
  fail "no constrained setup paths in $level"
}
set worst [dict create]
set counts [dict create]
set below [dict create]
foreach path_end $ends {
  set group [endpoint_group [get_property $path_end endpoint]]
  set slack [get_property $path_end slack]
  dict incr counts $group
  if {$slack < $threshold} {
    dict incr below $group
  }
  if {![dict exists $worst $group] || $slack < [get_property [dict get $worst $group] slack]} {
    dict set worst $group $path_end
  }
}
set ranked [lsort -real -index 1 [lmap {group path_end} $worst {list $group [get_property $path_end slack]}]]
set endpoint_count [llength $ends]
puts "path_report: $endpoint_count endpoints in [llength $ranked] groups, worst slack [ns [lindex $ranked 0 1]] ns"

# Detail the groups to print
set failing {}
foreach entry $ranked {
  if {[lindex $entry 1] < $threshold} {
    lappend failing $entry
  }
}
set details [dict create]
foreach entry [concat [lrange $ranked 0 [expr {$shown - 1}]] $failing] {
  set group [lindex $entry 0]
  dict set details $group [path_detail [dict get $worst $group]]
}
unset ends worst
dict for {group detail} $details {
  dict set details $group [add_launch $detail]
}

# Print the worst groups
set header [format "%-6s %3s %8s %8s %5s %4s %7s %7s %7s %7s  %s" "" rank slack arrival depth buf cell_ns wire_ns clock ends \
  "group  (worst startpoint -> endpoint)"]
puts "path_report: worst [expr {min($shown, [llength $ranked])}] groups by setup slack, in ns"
puts "path_report: [string replace $header 0 5 group]"
set rank 0
foreach entry [lrange $ranked 0 [expr {$shown - 1}]] {
  set group [lindex $entry 0]
  puts [group_line group [incr rank] $group [dict get $counts $group] [dict get $details $group]]
}

# Print the groups below the threshold
puts "path_report: [llength $failing] groups below [ns $threshold] ns"
puts "path_report: [string replace $header 0 5 below]"
set rank 0
foreach entry $failing {
  set group [lindex $entry 0]
  set share [dict get $below $group]/[dict get $counts $group]
  puts [group_line below [incr rank] $group $share [dict get $details $group]]
}

# Group the ports by bus
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_groups [dict create]
foreach {way ports} [list input [all_inputs] output [all_outputs]] {
  foreach port $ports {
    set name [get_full_name $port]
    if {$name ni $clock_ports} {
      dict lappend port_groups [list $way [strip_index $name]] $port
    }
  }
}

# Time a port group against its budget. The external delays count from the clock's mean
# arrival at the registers, so the inside time leaves out that latency too. The check column
# is the rest of the budget, which the capture check takes: setup time and capture skew
# against the mean for an input, reconvergence credit for an output.
proc port_line {way group ports} {
  set way_option [expr {$way eq "input" ? "-from" : "-to"}]
  set path_ends [timed_paths $way_option $ports -path_delay max -group_path_count 1 -endpoint_path_count 1]
  set worst {}
  foreach path_end $path_ends {
    if {$worst eq {} || [get_property $path_end slack] < [get_property $worst slack]} {
      set worst $path_end
    }
  }
  set label [format "%-6s %-20s %4d" $way $group [llength $ports]]
  if {$worst eq {}} {
    set free 0
    foreach port $ports {
      if {[get_full_name $port] ni $::held} {
        incr free
      }
    }
    if {$free} {
      return [list open "path_report: port   $label  unconstrained"]
    }
    return [list held "path_report: port   $label  unconstrained, held by case analysis"]
  }
  set detail [path_detail $worst]
  set port [expr {$way eq "input" ? [dict get $detail start] : [dict get $detail end]}]
  set budget_text [format "%7s %7s %7s %7s %-10s" - - - - [expr {[dict get $detail bounded] ? "bound" : "-"}]]
  if {[dict exists $::external $way,$port]} {
    lassign [dict get $::external $way,$port] delay clock
    set period [get_property [get_clocks $clock] period]
    set margin [expr {[dict exists $::uncertainty $clock] ? [dict get $::uncertainty $clock] : 0.0}]
    set budget [expr {$period - $margin - $delay}]
    if {$way eq "input"} {
      set inside [expr {[dict get $detail arrival] - [dict get $detail first]}]
    } else {
      set inside [expr {[dict get $detail arrival] - [dict get $detail edge] - [dict get $detail capture]}]
    }
    set check [expr {$budget - $inside - [dict get $detail slack]}]
    set budget_text [format "%7s %7s %7s %7s %-10s" [ns $inside] [ns $budget] [ns $check] [ns $delay] $clock]
  }
  dict with detail {
    return [list timed [format "path_report: port   %s %8s %s  (%s -> %s)" $label [ns $slack] $budget_text $start $end]]
  }
}

# Print the port groups
puts "path_report: worst setup path of each port group, in ns, the budget being the period less uncertainty and external delay"
puts [format "path_report: port   %-6s %-20s %4s %8s %7s %7s %7s %7s %-10s  %s" way group n slack inside budget check \
  extern clock "(worst startpoint -> endpoint)"]
set port_count 0
set unconstrained {}
dict for {key ports} $port_groups {
  lassign $key way group
  lassign [port_line $way $group $ports] state line
  puts $line
  incr port_count

  # Fail a functional port group without a timed path
  if {$state ne "timed" && ($level eq "polecat_acq" ? [regexp {^(adc|rd_|trig_|reg_)} $group] : $state eq "open")} {
    lappend unconstrained "$way $group"
  }
}

# Check the clock crossings
set crossings_open 0
foreach from [all_clocks] {
  foreach to [all_clocks] {
    if {$from eq $to} {
      continue
    }
    set path_ends [timed_paths -from $from -to $to -path_delay max -group_path_count 10000000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint]
    set open {}
    foreach path_end $path_ends {
      if {![$path_end is_path_delay]} {
        lappend open [get_full_name [get_property $path_end endpoint]]
      }
    }
    incr crossings_open [llength $open]
    set listed [expr {[llength $open] ? ": [join [lrange $open 0 4] {, }]" : ""}]
    puts "path_report: check: [get_name $from] to [get_name $to], [llength $path_ends] endpoints, [llength $open] without a\
      max_delay bound$listed"
  }
}

# Print the timer's warnings
foreach line $timer_warnings {
  puts "path_report: timer: $line"
}

# Count the results
puts "path_report: $level, $endpoint_count endpoints in [llength $ranked] groups, [llength $failing] groups below\
  [ns $threshold] ns, worst [ns [lindex $ranked 0 1]] ns, $port_count port groups, [llength $unconstrained] untimed that\
  should be timed, $crossings_open unbounded clock crossings, $sdc_warnings constraint warnings, $check_warnings timer\
  check warnings, [llength $timer_warnings] timer warnings"
if {[llength $unconstrained]} {
  fail "port groups without a constrained path: [join $unconstrained {, }]"
}
