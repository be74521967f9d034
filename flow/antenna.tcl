# Antenna repair

source flow/common.tcl

set reports $build/reports
set channel [open $reports/antenna_5_eco_nets.txt]
set names [lsearch -all -inline -not [split [read $channel] \n] {}]
close $channel

# Keep the routed level byte for byte when no net breaks the rule
if {[llength $names] == 0} {
  puts "5_antenna: no net breaks the antenna rule, the routed level is kept"
  file copy -force $build/5_eco.odb $build/5_antenna.odb.partial
  file rename -force $build/5_antenna.odb.partial $build/5_antenna.odb
  file copy -force $build/5_eco.def $build/5_antenna.def
  exit
}

set ::clock_tree_built 1
set corners {slow fast}
open_stage 5_eco $corners
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Find each listed net, by its name as written or with its brackets escaped
set nets {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "5_antenna: no net $name in the routed level"
  }
  lappend nets $net
}

# Route on the layers and with the room of the routing stage, trunks held to Metal4 and Metal5.
# Hold each listed net there too, so that no long wire below Metal4 reaches a gate before the
# net's diode joins it: the faults seen were Metal3 wires between a slice pin and its diode.
set top_layer $::env(MAX_ROUTING_LAYER)
set upper_layers Metal4-Metal5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$top_layer -clock $upper_layers
source $::env(ROUTE_HOOKS)
hold_net_layers $upper_layers [lmap net [clock_trunk_nets $::env(SLICE_MASTER)] {$net getName}]
hold_net_layers $upper_layers [lmap net $nets {$net getName}]
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
foreach adjustment $::env(ROUTE_ADJUSTMENTS) {
  lassign [split $adjustment :] layer share
  if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] <= $top_level} {
    set_global_routing_layer_adjustment $layer $share
  }
}

# Take the wires off the listed nets. Joining one pin of each net again tells the incremental
# global router that the net changed.
global_route -start_incremental
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set iterm [lindex [$net getITerms] 0]
  $iterm disconnect
  $iterm connect $net
  puts "5_antenna: [$net getName] routed again on $upper_layers"
}
global_route -end_incremental -congestion_report_file $reports/5_antenna_congestion.rpt

file delete $reports/5_antenna_route_drc.rpt
detailed_route -output_drc $reports/5_antenna_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $top_layer -verbose 1

# Check every wire of the level, since the router looks only around what it routes
set report $reports/5_antenna_drc.rpt
file delete $report
detailed_route -check_only -output_drc $report
set violations 0
if {[file exists $report]} {
  set channel [open $report]
  set violations [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}
set opens [check_wiring]
set unrouted [llength [lmap net $nets {expr {[$net getWire] eq "NULL" ? [$net getName] : [continue]}}]]
puts "5_antenna: [llength $nets] nets routed again, $unrouted without wires,\
  $violations router violations, $opens wiring faults"
if {$violations > 0 || $opens > 0 || $unrouted > 0} {
  write_db $build/5_antenna.failed.odb
  error "5_antenna: $violations router violations, $opens wiring faults and $unrouted unrouted nets remain"
}

save_stage 5_antenna
write_def $build/5_antenna.def

# Time the extracted wires at each corner
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
set spef $build/5_antenna.spef
write_spef $spef
set channel [open $spef]
set text [read $channel]
close $channel
foreach corner $corners {
  set scale [lindex [lsearch -inline -glob $::env(WIRE_CAP_SCALE) $corner:*] 0]
  if {$scale eq "" || ![regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT [lindex [split $scale :] 1] PF\n" scaled]} {
    error "5_antenna: no capacitance scale for $corner, or no *C_UNIT 1 PF in $spef"
  }
  set corner_spef [file rootname $spef]_$corner.spef
  set channel [open $corner_spef w]
  puts -nonewline $channel $scaled
  close $channel
  read_spef -corner $corner $corner_spef
}
report_stage 5_antenna
puts "5_antenna: after: [sta::endpoint_violation_count max] setup and [sta::endpoint_violation_count min] hold\
  endpoints with negative slack, [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count]\
  capacitance and [sta::max_fanout_violation_count] fanout violations"
