# ============================================================================
# global_place.tcl -- port buffers, global placement, design repair
# ============================================================================

source flow/open.tcl

# Port buffers
buffer_ports

# Global placement
set options [list -density [setting PLACE_DENSITY]]
if {[setting GPL_TIMING_DRIVEN 1]} {
  lappend options -timing_driven
}
global_placement {*}$options

# Slew, load and fanout repair
estimate_parasitics -placement
repair_design

save_stage 6_global
