# Flat timing of both levels

set script_name flat_timing
source scripts/flat_setup.tcl
set passed 0
set failed 0

# Count and print one result
proc check {ok item detail} {
  if {$ok} {
    incr ::passed
    puts "flat_timing: pass  $item ($detail)"
  } else {
    incr ::failed
    puts "flat_timing: FAIL  $item ($detail)"
  }
}

proc ns {value} {
  return [format %.3f $value]
}

# Time setup and hold across the hierarchy
set setup [worst_slack -max]
set hold [worst_slack -min]
puts "flat_timing: $corner corner, setup wns [ns $setup] ns, tns [ns [total_negative_slack -max]] ns,\
  hold wns [ns $hold] ns, tns [ns [total_negative_slack -min]] ns"
report_checks -path_delay max -group_path_count 5 -format end -digits 3
report_checks -path_delay min -group_path_count 5 -format end -digits 3
check [expr {$setup >= 0}] "setup across the hierarchy" "wns [ns $setup] ns"
check [expr {$hold >= 0}] "hold across the hierarchy" "wns [ns $hold] ns"

# Time the paths that cross a slice boundary, one way and the other
set boundaries [dict create \
  "slice north registers to the top" [get_pins "[join [lmap slice $slices {string cat $slice /tu_* " " $slice /ring_*}]]"] \
  "top crossbar to the slice inputs" [get_pins "[join [lmap slice $slices {string cat $slice /smp_*}]]"]]
dict for {name pins} $boundaries {
  foreach {kind delay} {setup max hold min} {
    set ends [find_timing_paths -through $pins -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint]
    set worst {}
    foreach path_end $ends {
      set slack [get_property $path_end slack]
      if {$worst eq {} || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
      }
    }
    if {$worst eq {}} {
      check 0 "$name, $kind" "no paths through [llength $pins] pins"
      continue
    }
    lassign $worst slack from to
    puts "flat_timing: $name, $kind, [llength $ends] endpoints, worst [ns $slack] ns from $from to $to"
    report_checks -through $pins -path_delay $delay -digits 3
    check [expr {$slack >= 0}] "$name, $kind" "worst slack [ns $slack] ns over [llength $ends] endpoints"
  }
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
