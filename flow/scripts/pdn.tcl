# ============================================================================
# pdn.tcl : supplies and power grid
# ============================================================================

source flow/scripts/load.tcl
read_db $build_dir/2_floorplan.odb

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source flow/scripts/pdn_$level.tcl
pdngen

write_db $build_dir/3_pdn.odb
