# Sample clock skew across the hierarchy

set script_name check_skew
source scripts/flat_setup.tcl
set passed 0
set failed 0

# Count and print one result
proc check {ok item detail} {
  if {$ok} {
    incr ::passed
    puts "check_skew: pass  $item ($detail)"
  } else {
    incr ::failed
    puts "check_skew: FAIL  $item ($detail)"
  }
}

# Return the latest clock arrival at a register's clock pin, in ns
proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# Return the earliest and the latest arrival among some clock pins, with their pins
proc spread {pins} {
  set ranked [lsort -real -index 0 [lmap pin $pins {list [arrival $pin] [get_full_name $pin]}]]
  return [list [lindex $ranked 0] [lindex $ranked end]]
}

# Measure the sample clock at every register of both levels
set sample_pins [all_registers -clock clk_sample -clock_pins]
set slice_pins 0
foreach pin $sample_pins {
  if {[string match u_slice_* [get_full_name $pin]]} {
    incr slice_pins
  }
}
puts "check_skew: [llength $sample_pins] clk_sample register pins, $slice_pins of them in the slices"
check [expr {$slice_pins > 0 && $slice_pins < [llength $sample_pins]}] "registers at both levels" \
  "$slice_pins in the slices, [expr {[llength $sample_pins] - $slice_pins}] at the top"
lassign [spread $sample_pins] earliest latest
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
puts "check_skew: earliest [format %.3f [lindex $earliest 0]] ns at [lindex $earliest 1]"
puts "check_skew: latest [format %.3f [lindex $latest 0]] ns at [lindex $latest 1]"
check [expr {$skew <= 0.7}] "sample clock skew across the hierarchy" "[format %.3f $skew] ns, limit 0.7 ns"

# List the clock pins of the registers among some cells
proc clock_pins {cells} {
  set pins {}
  foreach cell $cells {
    set pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {$pin ne ""} {
      lappend pins $pin
    }
  }
  return $pins
}

# Measure each slice's north registers against the top registers that capture them
set worst 0.0
set worst_pair {}
foreach slice $slices {
  set launch_pins {}
  set capture_pins {}
  set pairs 0
  set slice_worst 0.0
  foreach port [get_pins "$slice/tu_* $slice/ring_*"] {
    set launches [clock_pins [get_fanin -to $port -flat -startpoints_only -only_cells]]
    set captures [clock_pins [get_fanout -from $port -flat -endpoints_only -only_cells]]
    foreach launch [lsort -unique $launches] {
      foreach capture [lsort -unique $captures] {
        set gap [expr {abs([arrival $capture] - [arrival $launch])}]
        incr pairs
        if {$gap > $slice_worst} {
          set slice_worst $gap
        }
        if {$gap > $worst} {
          set worst $gap
          set worst_pair "[get_full_name $launch] to [get_full_name $capture]"
        }
      }
    }
  }
  puts "check_skew: $slice north registers to the north band, $pairs pairs, worst [format %.3f $slice_worst] ns"
  check [expr {$pairs > 0 && $slice_worst <= 0.35}] "$slice north pin skew" \
    "[format %.3f $slice_worst] ns over $pairs pairs, planned 0.35 ns"
}
puts "check_skew: worst north pair [format %.3f $worst] ns, $worst_pair"

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
