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

# Check in func and capture that the scan inputs of chains 0 to 15, which the top cuts from the
# slices' scan_in pins, reach a slice register only at a scan data input whose scan enable the
# mode holds at 0. The cells' scan data checks carry no condition on the enable, so the timer
# still times those inputs.
if {$mode in {func capture}} {
  set scan_names {}
  for {set chain 0} {$chain < 16} {incr chain} {
    lappend scan_names "scan_in\[$chain\]"
  }
  set scan_ports [get_ports $scan_names]
  set ends [find_timing_paths -from $scan_ports -path_delay min_max -group_path_count 100000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint]
  set slice_ends 0
  set selected {}
  foreach path_end $ends {
    set end [get_property $path_end endpoint]
    if {![string match u_slice_* [get_full_name $end]]} {
      continue
    }
    incr slice_ends
    set enable_value {}
    foreach pin [get_pins -of_objects [get_cells -of_objects $end]] {
      if {[get_property $pin lib_pin_name] eq "SCE"} {
        set enable_value [sta::pin_sim_logic_value $pin]
      }
    }
    if {[get_property $end lib_pin_name] ne "SCD" || $enable_value ne "0"} {
      lappend selected "[get_full_name [get_property $path_end startpoint]] -> [get_full_name $end] (enable $enable_value)"
    }
  }
  puts "flat_timing: scan inputs of the slice chains, [llength $scan_ports] ports, $slice_ends timed slice endpoints,\
    [llength $selected] not a scan data input held off"
  foreach item [lrange $selected 0 9] {
    puts "flat_timing:   $item"
  }
  set scan_ok [expr {[llength $scan_ports] == 16 && ![llength $selected]}]
  check $scan_ok "scan inputs of the slice chains, $mode" \
    "[llength $selected] slice endpoints reached other than a scan data input with its enable at 0"

  # Give the constraints' exception its flat form once the check holds. The constraints end it
  # at the slices' scan_in pins, which are hierarchical pins here and cannot end a path, so the
  # same paths are cut where they pass those pins.
  if {$scan_ok} {
    set_false_path -from $scan_ports -through [get_pins u_slice_*/scan_in*]
    puts "flat_timing: scan inputs of the slice chains cut through [llength [get_pins u_slice_*/scan_in*]] slice pins, as the constraints cut them"
  }
}

# In shift mode, where scan_en and test_mode are free, check that the two controls reach every
# scan enable pin (SCE) of the scan flops and clock gates at both levels, time each such pin
# against its own register's clock, and give the longest delay from each port to those pins
if {$mode eq "shift"} {
  set gate_cell $::env(CLOCK_GATE_CELL)
  set enable_pins [get_pins -hierarchical */SCE]
  set reached [dict create]
  foreach control {scan_en test_mode} {
    set worst_setup {}
    set worst_hold {}
    set longest {0.0 {}}
    set gate_pins 0
    set flop_pins 0
    foreach delay {max min} {
      set ends [find_timing_paths -from [get_ports $control] -path_delay $delay -group_path_count 1000000 \
        -endpoint_path_count 4]
      foreach path_end $ends {
        set end [get_property $path_end endpoint]
        if {[get_property $end lib_pin_name] ne "SCE"} {
          continue
        }
        # Keep the path launched by the budget of the register's own clock
        if {[get_full_name [get_property $path_end startpoint_clock]] ne [get_full_name [get_property $path_end endpoint_clock]]} {
          continue
        }
        set name [get_full_name $end]
        set slack [get_property $path_end slack]
        if {$delay eq "max"} {
          if {![dict exists $reached $name]} {
            if {[get_property [get_cells -of_objects $end] ref_name] eq $gate_cell} {
              incr gate_pins
            } else {
              incr flop_pins
            }
          }
          dict set reached $name $control
          if {$worst_setup eq {} || $slack < [lindex $worst_setup 0]} {
            set worst_setup [list $slack $name]
          }
          set points [get_property $path_end points]
          set settle [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
          if {$settle > [lindex $longest 0]} {
            set longest [list $settle $name]
          }
        } elseif {$worst_hold eq {} || $slack < [lindex $worst_hold 0]} {
          set worst_hold [list $slack $name]
        }
      }
    }
    if {$worst_setup eq {} || $worst_hold eq {}} {
      check 0 "$control to the scan enable pins, shift" "no timed path from the port to an SCE pin"
      continue
    }
    puts "flat_timing: $control reaches $flop_pins scan flop and $gate_pins clock gate enable pins;\
      longest delay from the port [ns [lindex $longest 0]] ns to [lindex $longest 1]"
    puts "flat_timing: $control worst setup [ns [lindex $worst_setup 0]] ns at [lindex $worst_setup 1],\
      worst hold [ns [lindex $worst_hold 0]] ns at [lindex $worst_hold 1]"
    check [expr {[lindex $worst_setup 0] >= 0 && [lindex $worst_hold 0] >= 0}] "$control to the scan enable pins, shift" \
      "setup [ns [lindex $worst_setup 0]] ns, hold [ns [lindex $worst_hold 0]] ns, settled [ns [lindex $longest 0]] ns after the port"
  }
  set missed [lmap pin $enable_pins {expr {[dict exists $reached [get_full_name $pin]] ? [continue] : [get_full_name $pin]}}]
  foreach name [lrange $missed 0 9] {
    puts "flat_timing:   not reached: $name"
  }
  check [expr {[dict size $reached] == [llength $enable_pins]}] "scan enable pins reached by scan_en or test_mode, shift" \
    "[dict size $reached] of [llength $enable_pins] SCE pins"
}

# Time setup and hold across the hierarchy
set setup [worst_slack -max]
set hold [worst_slack -min]
puts "flat_timing: $corner corner, $mode mode, setup wns [ns $setup] ns, tns [ns [total_negative_slack -max]] ns,\
  hold wns [ns $hold] ns, tns [ns [total_negative_slack -min]] ns"
report_checks -path_delay max -group_path_count 5 -format end -digits 3
report_checks -path_delay min -group_path_count 5 -format end -digits 3
check [expr {$setup >= 0}] "setup across the hierarchy" "wns [ns $setup] ns"
check [expr {$hold >= 0}] "hold across the hierarchy" "wns [ns $hold] ns"

# Time each clock gate's enable against the gate's own clock pin, setup and hold. The gate's
# clock arrives earlier than that of its registers, so this check binds before theirs does.
set gates [get_cells -hierarchical -filter "ref_name == $::env(CLOCK_GATE_CELL)"]
foreach {kind delay} {setup max hold min} {
  set untimed {}
  set other {}
  set worst {}
  foreach gate $gates {
    set pin [get_pins [get_full_name $gate]/GATE]
    set path_end [find_timing_paths -to $pin -path_delay $delay]
    if {$path_end eq "" || [get_property $path_end slack] eq "INF"} {
      lappend untimed [get_full_name $gate]
      continue
    }
    set check_pin [get_full_name [get_property $path_end endpoint]]
    if {$check_pin ne [get_full_name $pin]} {
      lappend other "[get_full_name $gate] ($check_pin)"
      continue
    }
    set slack [get_property $path_end slack]
    if {$worst eq {} || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name $pin]]
    }
  }
  set timed [expr {[llength $gates] - [llength $untimed] - [llength $other]}]
  puts "flat_timing: clock gate enables, $kind, $timed of [llength $gates] gates timed at GATE against CLK,\
    worst [expr {$worst eq {} ? {none} : "[ns [lindex $worst 0]] ns at [lindex $worst 1]"}]"
  foreach item [lrange [concat $untimed $other] 0 9] {
    puts "flat_timing:   not timed: $item"
  }
  if {$worst ne {}} {
    report_checks -to [lindex $worst 1] -path_delay $delay -digits 3
  }
  check [expr {[llength $gates] > 0 && $timed == [llength $gates] && [lindex $worst 0] >= 0}] "clock gate enables, $kind" \
    "$timed of [llength $gates] gates timed[expr {$worst eq {} ? {} : ", worst slack [ns [lindex $worst 0]] ns"}]"
}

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

# Compare each boundary item with the top timed on the slice's view of this corner, setup at
# the slow corner and hold at the fast one. The view lumps the wire from a slice pin to its
# first cell into the pin, and its tables interpolate the clock pin's transition, so the worst
# slack of a set is held to 20 ps and each item to 100 ps.
set margin 0.020
set item_margin 0.100
set figures_file $flat_dir/hier_${grade}_${mode}_$corner.tcl
if {![file exists $figures_file] || [file mtime $figures_file] < [file mtime build/acq_slice/abstract/acq_slice_$corner.lib]} {
  check 0 "hierarchical figures" "$figures_file is missing or older than the slice's view"
} else {
  source $figures_file
  lassign [expr {$corner eq "fast" ? {hold min} : {setup max}}] kind delay
  foreach {set pins by_entry label} [list inputs [slice_pins input] 1 "slice inputs" \
    outputs [slice_pins output] 0 "top registers fed by the slices"] {
    set flat [boundary_slacks $pins $delay $by_entry]
    set hier [dict get $hier_figures ${set}_$kind]
    if {![dict size $flat] || ![dict size $hier]} {
      check 0 "$label, $kind, hierarchical against flat" "[dict size $flat] flat and [dict size $hier] hierarchical items"
      continue
    }
    set worst_flat [tcl::mathfunc::min {*}[dict values $flat]]
    set worst_hier [tcl::mathfunc::min {*}[dict values $hier]]
    set high {0.0 {}}
    set low {0.0 {}}
    set total 0.0
    set matched 0
    set outside 0
    dict for {item slack} $flat {
      if {![dict exists $hier $item]} {
        continue
      }
      set difference [expr {[dict get $hier $item] - $slack}]
      set total [expr {$total + $difference}]
      incr matched
      if {abs($difference) > 0.010} {
        incr outside
      }
      if {$difference > [lindex $high 0]} {
        set high [list $difference $item]
      }
      if {$difference < [lindex $low 0]} {
        set low [list $difference $item]
      }
    }
    set missing [expr {[dict size $flat] + [dict size $hier] - 2 * $matched}]
    set largest [expr {max([lindex $high 0], -[lindex $low 0])}]
    puts "flat_timing: $label, $kind, flat worst [ns $worst_flat] ns, hierarchical worst [ns $worst_hier] ns,\
      $matched items matched, mean difference [ns [expr {$matched ? $total / $matched : 0}]] ns,\
      most optimistic [ns [lindex $high 0]] ns at [lindex $high 1], most pessimistic [ns [lindex $low 0]] ns at\
      [lindex $low 1], $outside items differ by more than 0.010 ns, $missing items in one view only"
    check [expr {$matched > 0 && abs($worst_hier - $worst_flat) <= $margin}] "$label, $kind, hierarchical against flat worst" \
      "[ns [expr {$worst_hier - $worst_flat}]] ns, margin [ns $margin] ns"
    check [expr {$matched > 0 && $largest <= $item_margin}] "$label, $kind, hierarchical against flat at each item" \
      "from [ns [lindex $low 0]] to [ns [lindex $high 0]] ns over $matched items, margin [ns $item_margin] ns"
  }
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
