# Clock tree

source flow/common.tcl
source $::env(GRADE_TCL)

open_stage 3_place {slow fast}
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# Drop the placement fences, which have done their work in global placement. The legalizer keeps
# every cell that is not a member out of a fence, so the tree and hold buffers of fenced registers
# would stand outside it, on long and crowded clock nets.
foreach region [[ord::get_db_block] getRegions] {
  puts "4_cts: fence [$region getName] dropped, [llength [$region getRegionInsts]] members stay in place"
  odb::dbRegion_destroy $region
}

# Give every input tied to a constant a tie cell of its own. The timer finds no slew on a
# constant net, so repair leaves a buffered one as it is, while sign-off holds its slew to the
# limit. The spare cells are dont_touch and keep the ties they have.
set queue {}
foreach inst [[ord::get_db_block] getInsts] {
  set pins [$inst getITerms]
  if {[llength [lmap pin $pins {expr {[$pin isInputSignal] ? $pin : [continue]}}]] > 0} {
    continue
  }
  foreach pin $pins {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
      lappend queue [$pin getNet]
    }
  }
}
set tie_buffers {}
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set lib_cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
    if {![$iterm isInputSignal] || $lib_cell eq "" || ![get_property $lib_cell is_buffer] || [$inst isDoNotTouch]} {
      continue
    }
    lappend tie_buffers [get_cells [string map {[ \\[ ] \\]} [$inst getName]]]
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        lappend queue [$pin getNet]
      }
    }
  }
}
puts "4_cts: [llength $tie_buffers] buffers behind tie cells removed"
if {[llength $tie_buffers] > 0} {
  remove_buffers $tie_buffers
}
repair_tie_fanout -separation 1.0

# Put a buffer on each port that switches, as sign-off asks
buffer_ports

# Build the trees with at most eight sinks on a buffer, since the cells' fanout limit binds the
# clock too. The trunk rule below takes the place of the tree builder's own rules.
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -apply_ndr none \
  -max_skew $::env(CTS_MAX_SKEW) -max_sink_slew $::env(CTS_SINK_SLEW) {*}$::env(CTS_ARGS)

# Give each clock gate one tree cell to drive, a buffer beside it where the tree builder left it
# registers or several cells, so that the gate's output net is a trunk. The gates stay where the
# tree builder put them, among their registers. Moved beside their taps after the tree, they
# saved only the tap wire and took the slices' north pin skew from 0.34 to 0.39 ns.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set gates [clock_gates]
set buffered 0
foreach gate $gates {
  set net [[$gate findITerm GCLK] getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1 && [tree_cell [[lindex $loads 0] getInst]]} {
    continue
  }
  set box [$gate getBBox]
  insert_buffer -buffer_cell $::env(CLOCK_GATE_BUFFER) -net [$net getName] -buffer_name clock_gate_buffer \
    -net_name clock_gate_net -location [list [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  incr buffered
}
puts "4_cts: $buffered of [llength $gates] clock gates given a buffer of their own"

file mkdir $build/reports
report_cts -out_file $build/reports/4_cts_tree.rpt

# Report each gate's tap and subtree
proc subtree_size {net} {
  set cells 0
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![tree_cell $inst]} {
      incr sinks
      continue
    }
    incr cells
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        lassign [subtree_size [$pin getNet]] below_cells below_sinks
        incr cells $below_cells
        incr sinks $below_sinks
      }
    }
  }
  return [list $cells $sinks]
}
foreach gate $gates {
  set tap [[[$gate findITerm CLK] getNet] getFirstOutput]
  lassign [$gate getLocation] x y
  set tap_text port
  if {$tap ne "NULL"} {
    lassign [[$tap getInst] getLocation] tap_x tap_y
    set tap_text "[[[$tap getInst] getMaster] getName] [format %.0f [expr {double(abs($tap_x - $x) + abs($tap_y - $y)) / $dbu}]] um away"
  }
  lassign [subtree_size [[$gate findITerm GCLK] getNet]] cells sinks
  puts "4_cts: gate [$gate getName] at ([format %.0f [expr {double($x) / $dbu}]], [format %.0f [expr {double($y) / $dbu}]]),\
    tap $tap_text, $cells tree cells and $sinks registers below it"
}

# Report the trunk from the clock port to each block's clock pin
foreach inst [find_macros $::env(SLICE_MASTER)] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} {
      continue
    }
    set stages {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set cell [$driver getInst]
      lassign [$cell getLocation] x y
      lappend stages "[[$cell getMaster] getName] ([format %.0f [expr {$x / 1000.0}]], [format %.0f [expr {$y / 1000.0}]])"
      set net [[lindex [lmap pin [$cell getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}] 0] getNet]
    }
    puts "4_cts: [$inst getName]/[[$iterm getMTerm] getName] <- [join $stages { <- }]"
  }
}

# Give every clock net above the leaf buffers double width and spacing
create_ndr -name $clock_ndr_name -width $clock_ndr_width -spacing $clock_ndr_spacing
set trunks [clock_trunk_nets $::env(SLICE_MASTER)]
foreach net $trunks {
  assign_ndr -ndr $clock_ndr_name -net [$net getName]
}
puts "4_cts: rule $clock_ndr_name on [llength $trunks] trunk nets"

# Time the port budgets from the built tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -digits 3
report_clock_skew -digits 3

# Mend limits, setup and hold, with the extra hold margin that the memories' inputs need. Hold is
# mended with the kit's delay cells, since the memories' long hold times would take several
# buffers on each input.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
repair_timing -setup -skip_pin_swap -setup_margin $::env(SETUP_MARGIN)
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use $::env(HOLD_CELLS)

# Legalize
detailed_placement
check_placement

# Report and save
estimate_parasitics -placement
report_clock_latency -digits 3
report_cell_counts 4_cts
report_stage 4_cts
save_stage 4_cts
write_def $build/4_cts.def
