# Routing

source flow/common.tcl

set ::clock_tree_built 1
open_stage 4_cts {slow fast}
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set reports $build/reports
file mkdir $reports

# Keep the clock trunks on Metal4 and Metal5. On TopMetal1 and TopMetal2 the rule's wires of 3.28
# and 4.0 um did not fit everywhere, and the router left pieces of default width there.
set top_layer $::env(MAX_ROUTING_LAYER)
set trunk_layers Metal4-Metal5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$top_layer -clock $trunk_layers

# Hold each trunk to those layers by name as well. The clock range above leaves out every net
# that reaches the clock pin of a clock gate or a block, and detailed routing left the global
# routes of the others for Metal2 and Metal3 where their pins stand close.
source $::env(ROUTE_HOOKS)
set trunks [clock_trunk_nets $::env(SLICE_MASTER)]
hold_net_layers $trunk_layers [lmap net $trunks {$net getName}]
puts "5_route: [llength $trunks] trunk nets held to $trunk_layers"

# Leave room on the crowded lower layers, which shortens detailed routing
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
foreach adjustment $::env(ROUTE_ADJUSTMENTS) {
  lassign [split $adjustment :] layer share
  if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] <= $top_level} {
    set_global_routing_layer_adjustment $layer $share
  }
}

# Put a diode beside each input pin of the blocks. The wire that the top joins to such a pin can
# break the antenna rule on the gates inside the block, which the checks of this level count
# only in part.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster $::env(ANTENNA_CELL)]
set row_height 3.78
set diodes 0
foreach inst [find_macros $::env(SLICE_MASTER)] {
  lassign [$inst getLocation] block_x block_y
  set bottom [expr {$block_y / 1000.0}]
  set top [expr {$bottom + [[$inst getMaster] getHeight] / 1000.0}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2000.0}]
    set y [expr {[$pin yMin] / 1000.0 - $bottom < $top - [$pin yMax] / 1000.0 ? $bottom - $row_height : $top}]
    set cell [odb::dbInst_create $block $diode "antenna_[$inst getName]_[incr diodes]"]
    [$cell findITerm A] connect $net
    $cell setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
    $cell setPlacementStatus PLACED
  }
}
if {$diodes > 0} {
  global_connect
  detailed_placement
  check_placement
  puts "5_route: $diodes diodes beside the input pins of the blocks"
}

# Route globally, which stops on overflow
global_route -congestion_report_file $reports/5_route_congestion.rpt
estimate_parasitics -global_routing
report_stage 5_global_route

# Mend limits, setup and hold on the global routes, hold with the delay cells as after the tree
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
repair_timing -setup -skip_pin_swap -setup_margin $::env(SETUP_MARGIN)
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use $::env(HOLD_CELLS)
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_route_congestion_repair.rpt
check_placement

# Cure antenna violations on the global routes
repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
check_placement

# Route in detail and stop on any violation that remains
proc route_in_detail {} {
  set report $::reports/5_route_drc.rpt
  file delete $report
  detailed_route -output_drc $report -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::top_layer -verbose 1
  set violations 0
  if {[file exists $report]} {
    set channel [open $report]
    set violations [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
  }
  set antennas [check_antennas -report_file $::reports/5_route_antenna.rpt]
  puts "5_route: $violations router violations, $antennas antenna violations"
  if {$violations > 0} {
    write_db $::build/5_route.failed.odb
    error "5_route: $violations router violations remain, see $report"
  }
}
route_in_detail

# Mend what the extracted wires miss, in one more round of repair and routing
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES) -for_timing
report_stage 5_detailed_route
global_route -start_incremental

# Put back the buffers of input ports that repair has taken out, then repair
buffer_ports -inputs
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
repair_timing -setup -skip_pin_swap -setup_margin $::env(SETUP_MARGIN)
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use $::env(HOLD_CELLS)
detailed_placement
global_route -end_incremental
check_placement
route_in_detail

# Reroute the trunks that break the rule, in six rounds at most
source $::env(GRADE_TCL)
set trunks [clock_trunk_nets $::env(SLICE_MASTER)]
set faulty [repair_trunk_wire 5_route $trunks 6 route_in_detail]

# Check the trunks: rule and layers of every clock net above the leaf buffers
set unruled [lmap net $trunks {expr {[$net getNonDefaultRule] eq "NULL" ? [$net getName] : [continue]}}]
set lengths [dict create]
set longest_low 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net $trunks {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend unruled [$net getName]
    continue
  }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set layer [$shape getTechLayer]
    set length [expr {max([$shape getDX], [$shape getDY])}]
    dict incr lengths [$layer getName] $length
    if {[$layer getRoutingLevel] < 4} {
      set longest_low [expr {max($longest_low, $length)}]
    }
  }
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set total 0
set low 0
dict for {layer length} $lengths {
  set total [expr {$total + $length}]
  if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] < 4} {
    set low [expr {$low + $length}]
  }
  puts "5_route: trunk wire on $layer [format %.1f [expr {double($length) / $dbu}]] um"
}
puts "5_route: [llength $trunks] trunk nets, [llength $unruled] without the trunk rule or wire, $faulty breaking it,\
  [format %.1f [expr {double($total) / $dbu}]] um of wire, [format %.1f [expr {double($low) / $dbu}]] um below Metal4\
  in pieces of at most [format %.2f [expr {double($longest_low) / $dbu}]] um"

# Save before extraction, which drops the router's patches
save_stage 5_route
write_def $build/5_route.def

# Time the extracted wires
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES) -for_timing
report_clock_latency -digits 3
report_stage 5_route
