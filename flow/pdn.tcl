# ============================================================================
# pdn.tcl  Power grid
# ============================================================================

source [file dirname [file normalize [info script]]]/open.tcl
source $level_dir/config.tcl

open_stage $build_dir/2_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

source $level_dir/pdn.tcl
pdngen

check_power_grid -net VDD
check_power_grid -net VSS
write_stage 3_pdn
