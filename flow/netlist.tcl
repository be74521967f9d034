# Verilog netlist of a stage

read_db $::env(BUILD_DIR)/$::env(NETLIST_STAGE).odb
write_verilog $::env(BUILD_DIR)/$::env(NETLIST_STAGE).v.partial
file rename -force $::env(BUILD_DIR)/$::env(NETLIST_STAGE).v.partial $::env(BUILD_DIR)/$::env(NETLIST_STAGE).v
