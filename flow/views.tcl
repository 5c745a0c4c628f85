# ============================================================================
# views.tcl -- engine abstract and timing view for one corner
# ============================================================================

# A routed engine carries its tree into the view.
set routed [expr {[info exists ::env(VIEWS_FROM)] && $::env(VIEWS_FROM) eq "finish"}]
set ::clock_tree_built $routed
source flow/open.tcl

set folder [setting RESULTS_DIR]

if {$routed} {
  set_propagated_clock [all_clocks]
  extract_parasitics -for_timing -ext_model_file [setting RCX_RULES]
} else {
  estimate_parasitics -placement
}

# The view counts from the clock port, so no source latency goes into it.
set_clock_latency -source 0 [all_clocks]

# Timing view and abstract
write_timing_model $folder/engine_$corner.lib
write_abstract_lef -bloat_occupied_layers $folder/engine.lef
