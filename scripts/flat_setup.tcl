# Flat timing setup of both levels

set corner $::env(FLAT_CORNER)
set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set slices {u_slice_0 u_slice_1 u_slice_2 u_slice_3}

# Read the cells and both routed netlists, and link the top with the slice netlist
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach level {acq_slice polecat_acq} {
  if {![file exists build/$level/6_final.v]} {
    puts "$::script_name: build/$level/6_final.v is missing"
    puts "0 passed, 1 failed"
    exit 1
  }
  read_verilog build/$level/6_final.v
}
link_design polecat_acq

# Find each level's wires: sign-off's own extraction at this corner where it is newer than the
# routed level, else the flow's nominal extraction of the routed level
proc find_parasitics {level} {
  if {$level eq "polecat_acq" && [info exists ::env(FLAT_TOP_SPEF)] && $::env(FLAT_TOP_SPEF) ne ""} {
    return [list $::env(FLAT_TOP_SPEF) "given in FLAT_TOP_SPEF"]
  }
  if {![file exists build/$level/6_final.def]} {
    return {}
  }
  set routed [file mtime build/$level/6_final.def]
  set candidates [concat [glob -nocomplain build/signoff/$level/parasitics/[dict get $::corner_names $::corner].spef] \
    [glob -nocomplain build/signoff_runs/*/parasitics/[dict get $::corner_names $::corner].spef]]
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
  set own build/flat_timing/$level.spef
  if {[file exists $own] && [file mtime $own] >= $routed} {
    return [list $own "the flow's nominal extraction, not scaled to the $::corner corner"]
  }
  return {}
}

# Find the wires of the top and of the slice
set spef_files {}
foreach level {polecat_acq acq_slice} {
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

# Join them into one flat SPEF and read it. The timer does not join a net's wires across a slice
# pin, so a net that crosses one would lose the wires on the far side.
file mkdir build/flat_timing
set joined build/flat_timing/joined_$corner.spef
exec python3 scripts/join_spef.py {*}$spef_files $joined {*}$slices >@ stdout
read_spef $joined

# Read the functional constraints with the tree's own delays, the port budgets against the
# mean arrival of the built tree
set ::clock_tree_built 1
read_sdc constraints/polecat_acq/func.sdc
set_propagated_clock [all_clocks]

# Repeat the slice's ring read exception in every instance, because the top's constraints see
# the slice as a block
foreach slice $slices {
  set ring_memories [get_cells $slice/u_memory.g_sram*.u_sram.u_macro]
  set ring_captures [get_cells $slice/u_memory.rdo_data*]
  set_multicycle_path -setup 2 -from $ring_memories -to $ring_captures
  set_multicycle_path -hold 1 -from $ring_memories -to $ring_captures
}
puts "$::script_name: $corner corner, func mode, propagated clocks"
