# Release 1.2: database and netlist of the changed top from its spliced DEF

source flow/common.tcl

read_views
read_def $::env(ECO_DEF)
save_stage 6_final
write_verilog -remove_cells $::env(FILL_CELLS) $build/6_final.v
puts "eco_final: [llength [[ord::get_db_block] getInsts]] cells, [llength [[ord::get_db_block] getNets]] nets"
