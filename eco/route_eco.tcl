# Release 1.2: route the new nets and branches up to Metal3, every other wire held

source flow/common.tcl

read_views
read_def $::env(ECO_DEF)
set block [ord::get_db_block]

# Read the plan of the netlist change
set route_nets {}
set branches {}
set channel [open $::env(ECO_PLAN)]
while {[gets $channel line] >= 0} {
  switch [lindex $line 0] {
    route  { dict set route_nets [lindex $line 1] 1 }
    branch { dict set branches [lindex $line 1] [lrange $line 2 end] }
  }
}
close $channel

# Turn a net's wiring into fixed special wiring of the same net
set held_wiring {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
proc hold_wiring {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  set special [odb::dbSWire_create $net FIXED]
  lappend ::held_wiring $special
  set count 0
  $::shapes begin $wire
  while {[$::shapes next $::shape]} {
    if {[$::shape isVia]} {
      lassign [$::shape getViaXY] x y
      set via [$::shape getTechVia]
      if {$via eq "NULL"} { set via [$::shape getVia] }
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$::shape getTechLayer] [$::shape xMin] [$::shape yMin] [$::shape xMax] [$::shape yMax] NONE
    }
    incr count
  }
  odb::dbWire_destroy $wire
  return $count
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Hold every net that the change leaves alone
set held 0
set held_shapes 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [dict exists $route_nets $name] || [dict exists $branches $name]} { continue }
  incr held_shapes [hold_wiring $net]
  $net setSpecial
  incr held
}
puts "eco_route: $held nets held as fixed special wiring ($held_shapes shapes)"

# Clear the wiring of the nets that are routed again
dict for {name flag} $route_nets {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco_route: [dict size $route_nets] nets routed again"

# A joined net keeps its released wiring as it is, with every pin, and the router adds the
# branch to the new pins. The router keeps that wiring only while its layers are legal, so
# routing reaches TopMetal2, and Via3 is blocked everywhere but on the joined nets' own cuts,
# which keeps every new wire on Metal3 and below.
set via3 [[ord::get_db_tech] findLayer Via3]
set holes {}
dict for {name pins} $branches {
  set net [$block findNet $name]
  set cuts 0
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {![$shape isVia]} { continue }
    lassign [$shape getViaXY] x y
    set via [$shape getTechVia]
    if {$via eq "NULL"} { set via [$shape getVia] }
    foreach box [$via getBoxes] {
      if {[$box getTechLayer] eq $via3} {
        lappend holes [list [expr {$x + [$box xMin] - 1000}] [expr {$y + [$box yMin] - 1000}] \
          [expr {$x + [$box xMax] + 1000}] [expr {$y + [$box yMax] + 1000}]]
        incr cuts
      }
    }
  }
  puts "eco_route: branch of $name to $pins, $cuts Via3 cuts kept open"
}

# Cover the die in bands between the holes' edges, leaving out each hole
set die [$block getDieArea]
set edges [list [$die yMin] [$die yMax]]
foreach hole $holes {
  lappend edges [lindex $hole 1] [lindex $hole 3]
}
set edges [lsort -integer -unique $edges]
set blockages 0
foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
  set cuts {}
  foreach hole $holes {
    if {[lindex $hole 1] < $high && [lindex $hole 3] > $low} {
      lappend cuts [list [lindex $hole 0] [lindex $hole 2]]
    }
  }
  set x [$die xMin]
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut from to
    if {$from > $x} {
      odb::dbObstruction_create $block $via3 $x $low $from $high
      incr blockages
    }
    set x [expr {max($x, $to)}]
  }
  if {$x < [$die xMax]} {
    odb::dbObstruction_create $block $via3 $x $low [$die xMax] $high
    incr blockages
  }
}
puts "eco_route: Via3 blocked in $blockages pieces, open at [llength $holes] cuts of the joined nets"

# Route up to Metal3 only, so that Via3 and above stay as released
file mkdir [file dirname $::env(ECO_DRC)]
set_routing_layers -signal Metal1-Metal3
global_route -verbose
detailed_route -output_drc $::env(ECO_DRC) -bottom_routing_layer Metal1 -top_routing_layer TopMetal2 -verbose 1

# Count the violations on the nets of the change. The held Via3 cuts of other nets under the
# blockage are reported too, and the router cannot and need not mend them.
set changed_nets [concat [dict keys $route_nets] [dict keys $branches]]
set violations 0
set held_only 0
if {[file exists $::env(ECO_DRC)]} {
  set channel [open $::env(ECO_DRC)]
  set report [read $channel]
  close $channel
  foreach item [lrange [split [string map {"violation type:" \x01} $report] \x01] 1 end] {
    set ours 0
    foreach {all name} [regexp -all -inline {net:(\S+)} $item] {
      if {$name in $changed_nets} { set ours 1 }
    }
    if {$ours} {
      incr violations
      puts "eco_route: violation [string map {"\n" " " "\t" ""} [string trim $item]]"
    } else {
      incr held_only
    }
  }
}
puts "eco_route: $violations router violations on the changed nets, $held_only between held shapes and the Via3 blockage"

# Drop the held wiring, which some of the released patches cannot be written as, since only
# the new wiring leaves this session
foreach special $held_wiring {
  odb::dbSWire_destroy $special
}
write_def $::env(ECO_ROUTED)
