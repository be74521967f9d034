# Netlist with supply connections

source flow/common.tcl

read_db $build/6_final.odb
write_verilog -include_pwr_gnd $::env(POWER_NETLIST)
