# Wire estimate of a placed level

set level $::env(LEVEL)
set def_file $::env(ESTIMATE_DEF)
set spef_file $::env(ESTIMATE_SPEF)
set netlist_file $::env(ESTIMATE_NETLIST)

# Check the inputs
set libs $::env(LIBS_SLOW)
set lefs [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(MACRO_LEFS)]
foreach path [concat $lefs $libs $def_file] {
  if {![file exists $path]} {
    puts "estimate: $path is missing"
    exit 1
  }
}

# Read the placed level
foreach lef $lefs {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
read_def $def_file
puts "estimate: $level, $def_file"

# Read the functional constraints
read_sdc constraints/$level/func.sdc

# Set the platform's wire values as placement does, but keep the kit's via resistance, which
# those values cut to a tenth
set cuts {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT" && [$layer getResistance] > 0} {
    lappend cuts $layer [$layer getResistance]
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl
foreach {layer ohms} $cuts {
  $layer setResistance $ohms
}

# Estimate the wires from the placement and write them with the netlist
set_thread_count $::env(THREADS)
file mkdir [file dirname $spef_file] [file dirname $netlist_file]
estimate_parasitics -placement -spef_file $spef_file.partial
write_verilog $netlist_file.partial
file rename -force $spef_file.partial $spef_file
file rename -force $netlist_file.partial $netlist_file
puts [format "estimate: worst setup slack %.3f ns in func mode with ideal clocks, %s" [worst_slack -max] \
  [file tail $::env(GRADE_DESIGN)]]
puts "estimate: wrote $spef_file and $netlist_file"
