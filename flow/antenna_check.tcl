# Antenna check of a routed level

set def_file $::env(ANTENNA_DEF)
set report $::env(ANTENNA_REPORT)
set list_file $::env(ANTENNA_NETS)

# Read the views and the routed level
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
if {![file exists $def_file]} {
  puts "antenna check: $def_file is missing"
  exit 1
}
read_def $def_file

# Refuse a level with no wires, where the check would judge global routes
set wired 0
foreach net [[ord::get_db_block] getNets] {
  incr wired [expr {[$net getWire] ne "NULL"}]
}
if {$wired == 0} {
  puts "antenna check: $def_file has no routed net"
  exit 1
}

# Use OpenROAD's check_antennas, which reads the antenna figures of the slices' pins, because
# the router's own check passed a net that breaks the rule at a slice pin
set_thread_count $::env(THREADS)
file delete $report
set count [check_antennas -report_file $report]
if {![file exists $report]} {
  puts "antenna check: no report written"
  exit 1
}

# List each net whose report section has a VIOLATED line
set channel [open $report]
set nets {}
set net ""
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*Net:\s+(\S+)} $line -> name]} {
    set net [string map {\\ {}} $name]
  } elseif {[string match *VIOLATED* $line]} {
    if {$net eq ""} {
      puts "antenna check: a violation before any net in $report"
      exit 1
    }
    if {$net ni $nets} {
      lappend nets $net
    }
  }
}
close $channel
if {[llength $nets] != $count} {
  puts "antenna check: check_antennas counted $count nets, the report names [llength $nets]"
  exit 1
}

# Write the list, one net a line
set channel [open $list_file.partial w]
foreach net $nets {
  puts $channel $net
}
close $channel
file rename -force $list_file.partial $list_file
puts "antenna check: $def_file: $count nets break the antenna rule"
