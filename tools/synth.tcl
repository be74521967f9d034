# Synthesis of one level

set top      $::env(SYNTH_TOP)
set netlist  $::env(SYNTH_NETLIST)
set stages   $::env(SYNTH_STAGES)

set_thread_count $::env(THREADS)

# Read the kit
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(CELL_LEF)

# Keep clock gates, scan flops, delay and tristate cells for the layout
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Keep every register of the source so the register checks can pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the sources, with the slice as a box at the top
foreach dir $::env(SYNTH_INCLUDES) {
  read_rtl -include $dir
}
foreach box $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $box
}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
  foreach parameter $::env(SYNTH_PARAMETERS) {
    read_rtl -parameter $parameter
  }
}
read_rtl -top $top {*}$::env(SYNTH_FILES)
link_design $top

# Read the constraints, which may read files only in the folders named
set read_dirs {}
foreach dir $::env(SDC_READ_DIRS) {
  lappend read_dirs -read_dir $dir
}
foreach sdc $::env(SYNTH_SDC) {
  read_sdc {*}$read_dirs $sdc
}

synthesize -stages $stages

# Report and write
report_cell_usage
report_design_area
report_wns
report_tns
report_checks -path_count 5
write_netlist $netlist
