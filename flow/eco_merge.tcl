# ============================================================================
# eco_merge.tcl -- base top layout with the ECO engine's GDS
# ============================================================================

set ::clock_tree_built 1
source flow/open.tcl

set folder [setting RESULTS_DIR]
set top [setting DESIGN_TOP]

# The top's cells and wires stay as they are; only the engine's GDS differs.
save_stage 12_final
write_gds -tech [setting GDS_LAYER_TECH] -cells [concat [setting GDS_FILES] [setting BLOCK_GDS_FILES]] \
  -allow_empty {fakeram7_.*} -blocks engine $folder/$top.gds
