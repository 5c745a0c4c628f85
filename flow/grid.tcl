# ============================================================================
# grid.tcl -- power grid, rails to supply pins
# ============================================================================

source flow/open.tcl

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source flow/grid_[setting DESIGN_TOP].tcl

pdngen
save_stage 4_grid
