# Post-route ECO

source flow/common.tcl

set ::clock_tree_built 1
set corners {slow fast}
set input_stage [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_route"}]
open_stage $input_stage $corners
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# Route on the layers and with the room of the routing stage, trunks on Metal4 and Metal5
set top_layer $::env(MAX_ROUTING_LAYER)
set trunk_layers Metal4-Metal5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$top_layer -clock $trunk_layers
source $::env(ROUTE_HOOKS)
hold_net_layers $trunk_layers [lmap net [clock_trunk_nets $::env(SLICE_MASTER)] {$net getName}]
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
foreach adjustment $::env(ROUTE_ADJUSTMENTS) {
  lassign [split $adjustment :] layer share
  if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] <= $top_level} {
    set_global_routing_layer_adjustment $layer $share
  }
}

# Extract the routed wires and give them to each corner, with the capacitance scaled as sign-off
# scales it for that corner
proc extract_corners {spef} {
  extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
  write_spef $spef
  set channel [open $spef]
  set text [read $channel]
  close $channel
  foreach corner $::corners {
    set scale [lindex [lsearch -inline -glob $::env(WIRE_CAP_SCALE) $corner:*] 0]
    if {$scale eq "" || ![regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT [lindex [split $scale :] 1] PF\n" scaled]} {
      error "5_eco: no capacitance scale for $corner, or no *C_UNIT 1 PF in $spef"
    }
    set corner_spef [file rootname $spef]_$corner.spef
    set channel [open $corner_spef w]
    puts -nonewline $channel $scaled
    close $channel
    read_spef -corner $corner $corner_spef
  }
}

# Count the ends and nets that break a limit
proc report_violations {label} {
  puts "5_eco: $label: [sta::endpoint_violation_count max] setup and [sta::endpoint_violation_count min] hold\
    endpoints with negative slack, [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count]\
    capacitance and [sta::max_fanout_violation_count] fanout violations"
}

# List the pins of every signal net, to find the nets that repair rewires
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

extract_corners $build/5_eco_start.spef
report_stage 5_eco_start
report_violations before

# Note every cell and net as routed
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set start_nets [net_pins]

# Mend limits, setup and hold on the extracted wires, hold with the delay cells as after the tree.
# Repair moves no cell of its own accord, so that only its new and resized cells need a place.
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
repair_timing -setup -skip_pin_swap -skip_cell_moves -setup_margin $::env(SETUP_MARGIN)
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -skip_cell_moves -hold_margin $::env(HOLD_MARGIN)
set_dont_use $::env(HOLD_CELLS)

# Mend the limits again, because hold repair may swap a buffer on a long net for a delay cell,
# whose weak output then breaks the slew limit
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)

# Sort the cells into inserted, resized and kept
set inserted {}
set resized {}
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    lappend inserted $inst
  } elseif {[lindex [dict get $start_cells $name] 0] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  } else {
    lappend kept $inst
  }
}
set removed [expr {[dict size $start_cells] - [llength $resized] - [llength $kept]}]

# Legalize the inserted and resized cells alone, with every other cell locked where it stands
set locked {}
foreach inst $kept {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Take the wires off every net whose pins were rewired, resized or moved
set touched [dict create]
set end_nets [net_pins]
dict for {name pins} $end_nets {
  if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne $pins} {
    dict set touched $name 1
  }
}
set moved 0
foreach inst [concat $inserted $resized $kept] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [lindex [dict get $start_cells $name] 1] eq [$inst getLocation]
      && [lindex [dict get $start_cells $name] 0] eq [[$inst getMaster] getName]} {
    continue
  }
  if {[dict exists $start_cells $name]} {
    incr moved [expr {[lindex [dict get $start_cells $name] 1] ne [$inst getLocation]}]
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $end_nets [$net getName]]} {
      dict set touched [$net getName] 1
    }
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
global_route -end_incremental -congestion_report_file $reports/5_eco_congestion.rpt

# Write the changes
set channel [open $reports/5_eco_changes.rpt w]
foreach {kind cells} [list inserted $inserted resized $resized] {
  foreach inst $cells {
    puts $channel "$kind [$inst getName] [[$inst getMaster] getName]"
  }
}
foreach name [dict keys $start_cells] {
  if {[$block findInst $name] eq "NULL"} {
    puts $channel "removed $name [lindex [dict get $start_cells $name] 0]"
  }
}
foreach name [lsort [dict keys $touched]] {
  puts $channel "net $name"
}
close $channel

# Route what changed in detail
proc route_changes {} {
  detailed_route -output_drc $::reports/5_eco_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::top_layer -verbose 1
}
file delete $reports/5_eco_route_drc.rpt
if {$rerouted > 0} {
  route_changes
}

# Reroute the trunks that break the rule, in six rounds at most
source $::env(GRADE_TCL)
set faulty [repair_trunk_wire 5_eco [clock_trunk_nets $::env(SLICE_MASTER)] 6 route_changes]

# Check every wire of the level, since the router looks only around what it routes
set report $reports/5_eco_drc.rpt
file delete $report
detailed_route -check_only -output_drc $report
set violations 0
if {[file exists $report]} {
  set channel [open $report]
  set violations [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}
set antennas [check_antennas -report_file $reports/5_eco_antenna.rpt]
set opens [check_wiring]

# Count the spare cells, which repair must leave as they are
set spares 0
set spares_kept 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match *_tie [$inst getName]]} {
    incr spares
    incr spares_kept [$inst isDoNotTouch]
  }
}

# Report each class of change
set kinds [dict create]
foreach inst $inserted {
  dict incr kinds [[$inst getMaster] getName]
}
set line "5_eco: [llength $inserted] cells inserted"
if {[dict size $kinds] > 0} {
  append line ": " [join [lmap {master count} [lsort -stride 2 $kinds] {string cat $count " " $master}] {, }]
}
puts $line
puts "5_eco: [llength $resized] cells resized"
puts "5_eco: $removed cells removed"
puts "5_eco: $moved cells moved, [llength $locked] locked during legalization"
puts "5_eco: $rerouted nets rerouted"
puts "5_eco: $violations router violations, $antennas antenna violations, $opens wiring faults"
puts "5_eco: $faulty trunks breaking their rule"
puts "5_eco: $spares spare cells, $spares_kept of them dont_touch"
if {$violations > 0 || $opens > 0} {
  write_db $build/5_eco.failed.odb
  error "5_eco: $violations router violations and $opens wiring faults remain, see $report"
}

# Save before extraction, which drops the router's patches
save_stage 5_eco
write_def $build/5_eco.def

# Time the extracted wires
extract_corners $build/5_eco.spef
report_cell_counts 5_eco
report_stage 5_eco
report_violations after
