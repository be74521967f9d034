# Power grid

source flow/common.tcl

open_stage 2_floorplan slow

# Join the supply pins of cells and memories
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

source flow/pdn_$level.tcl

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
save_stage 2_pdn
