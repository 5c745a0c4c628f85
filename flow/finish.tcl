# ============================================================================
# finish.tcl -- fillers, final database and GDS
# ============================================================================

set ::clock_tree_built 1
source flow/open.tcl

set folder [setting RESULTS_DIR]
set top [setting DESIGN_TOP]

# Fillers and supplies
filler_placement [setting FILL_CELLS]
global_connect
check_placement -verbose

save_stage 12_final

# The memories have no layout. Engine tiles come in whole from their own GDS.
set options [list -allow_empty {fakeram7_.*}]
if {[setting BLOCK_GDS_FILES] ne ""} {
  lappend options -blocks engine
}
write_gds -tech [setting GDS_LAYER_TECH] -cells [concat [setting GDS_FILES] [setting BLOCK_GDS_FILES]] \
  {*}$options $folder/$top.gds
