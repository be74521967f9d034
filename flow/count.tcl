# Cell counts of a netlist

source flow/common.tcl

read_views
read_corner slow
read_verilog $::env(COUNT_NETLIST)
link_design $level

# Count cells and area, with the memories apart
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
report_cell_counts $::env(COUNT_LABEL)
puts "$::env(COUNT_LABEL): cell area [format %.0f $cell_area] um2, macro area [format %.0f $macro_area] um2"
