# Release 1.2: slack of the change's new paths and of the clock leaves it joined, at one corner

set corner $::env(PATHS_CORNER)
set top $::env(PATHS_TOP_BUILD)
set sdc_root $::env(PATHS_SDC_ROOT)
set plan $::env(PATHS_PLAN)
set label $::env(PATHS_LABEL)

# Read the cells, the slice's view and the routed top with its wires of this corner
foreach lib [concat $::env(PATHS_LIBS) build/acq_slice/abstract/acq_slice_$corner.lib] {
  read_liberty $lib
}
read_verilog $top/6_final.v
link_design polecat_acq
read_spef $top/6_final_$corner.spef
set ::clock_tree_built 1
read_sdc $sdc_root/constraints/polecat_acq/func.sdc
set_propagated_clock [all_clocks]

# Worst slack of the paths that end at a pin, or none
proc worst {pin delay} {
  set ends [find_timing_paths -to $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return "none"
  }
  return [format %.3f [get_property [lindex $ends 0] slack]]
}

# Read the plan: the spare flops, and the clock leaves joined
set flops {}
set leaves {}
set channel [open $plan]
while {[gets $channel line] >= 0} {
  if {[lindex $line 0] eq "spare" && [lindex $line 2] eq "dfrbp_1"} {
    lappend flops [lindex $line 1]
  }
  if {[lindex $line 0] eq "branch" && [string match clknet_leaf_* [lindex $line 1]]} {
    lappend leaves [lindex $line 1]
  }
}
close $channel

# New endpoints: the spare flops' data pins, and the read data flops that the change drives
set endpoints {}
foreach flop $flops {
  if {[llength [get_cells -quiet $flop]] > 0} {
    lappend endpoints [get_pins $flop/D]
  }
}
foreach cell [get_cells *reg_rdata*] {
  foreach bit {5 8 9 16} {
    if {[string first "u_reg_block.reg_rdata\[$bit\]\$" [get_full_name $cell]] >= 0} {
      lappend endpoints [get_pins -of_objects $cell -filter "name == D"]
    }
  }
}
foreach pin $endpoints {
  puts [format "new_paths: %s %s endpoint %s setup %s hold %s" $label $corner [get_full_name $pin] \
    [worst $pin max] [worst $pin min]]
}

# Hold on every sink of each joined clock leaf, the new flops included
foreach leaf $leaves {
  set hold {}
  foreach pin [get_pins -of_objects [get_nets $leaf] -filter "direction == input"] {
    set data [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "name == D"]
    if {[llength $data] == 0} {
      continue
    }
    set slack [worst $data min]
    if {$slack ne "none"} {
      lappend hold $slack
    }
  }
  set sorted [lsort -real $hold]
  puts [format "new_paths: %s %s leaf %s %d sinks timed, worst hold %s" $label $corner $leaf [llength $hold] \
    [lindex $sorted 0]]
}
