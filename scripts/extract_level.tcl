# Wire extraction of a routed level

set level $::env(LEVEL)
set def_file build/$level/6_final.def
if {[info exists ::env(EXTRACT_DEF)]} {
  set def_file $::env(EXTRACT_DEF)
}
set spef_file $::env(EXTRACT_SPEF)

# Read the routed level
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
if {![file exists $def_file]} {
  puts "extract: $def_file is missing"
  exit 1
}
read_def $def_file
puts "extract: $level, $def_file"

# Extract with the flow's rules and write the wires
set_thread_count $::env(THREADS)
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
file mkdir [file dirname $spef_file]
write_spef $spef_file.partial
file rename -force $spef_file.partial $spef_file
puts "extract: wrote $spef_file"
