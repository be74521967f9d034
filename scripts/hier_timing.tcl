# Hierarchical timing of the top

set script_name hier_timing
set hierarchical 1
source scripts/flat_setup.tcl

proc ns {value} {
  return [format %.3f $value]
}

# Time the top with the slices as their views
set setup [worst_slack -max]
set hold [worst_slack -min]
puts "hier_timing: $corner corner, $mode mode, setup wns [ns $setup] ns, hold wns [ns $hold] ns"
report_checks -path_delay max -format end -digits 3
report_checks -path_delay min -format end -digits 3

# Take the worst slack into each slice input and at each top register fed by a slice output
set inputs [slice_pins input]
set outputs [slice_pins output]
set figures [dict create setup $setup hold $hold]
foreach {kind delay} {setup max hold min} {
  dict set figures inputs_$kind [boundary_slacks $inputs $delay 1 1]
  dict set figures outputs_$kind [boundary_slacks $outputs $delay 0]
  puts "hier_timing: $kind, [dict size [dict get $figures inputs_$kind]] slice inputs,\
    [dict size [dict get $figures outputs_$kind]] top registers fed by the slices"
}

# Write the figures for the flat session to compare
set figures_file $flat_dir/hier_${grade}_${mode}_$corner.tcl
set channel [open $figures_file.partial w]
puts $channel [list set hier_figures $figures]
close $channel
file rename -force $figures_file.partial $figures_file
puts "hier_timing: wrote $figures_file"
