# ============================================================================
# views.tcl -- engine abstract and timing view for one corner
# ============================================================================

source flow/open.tcl

set folder [setting RESULTS_DIR]

estimate_parasitics -placement

# The view counts from the clock port, so no source latency goes into it.
set_clock_latency -source 0 [all_clocks]

# Timing view and abstract
write_timing_model $folder/engine_$corner.lib
write_abstract_lef -bloat_occupied_layers $folder/engine.lef
