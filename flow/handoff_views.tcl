# ============================================================================
# handoff_views.tcl -- hand-off abstract and timing view for one corner
# ============================================================================

# The hand-off always reads the finished level with its clock tree.
set ::clock_tree_built 1
source flow/open.tcl

set folder [setting RESULTS_DIR]/handoff
set top [[ord::get_db_block] getName]

# Mode check
set mode [setting SIGNOFF_MODE [setting DET_SDC_MODE]]
if {$mode ne "func"} {
  error "handoff_views.tcl: needs the SDC read in mode func, not $mode"
}

# Func holds scan_en at 0, and the flow's own mode cuts it with a false
# path. Lift the case so that scan_en is timed at det_clk like the other
# inputs, which lets the SoC time it into the capture after a shift.
unset_case_analysis [get_ports scan_en]

# Tree and wires
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file [setting RCX_RULES]

# The view counts from the clock port, so no source latency goes into it.
set_clock_latency -source 0 [all_clocks]

# Timing view and abstract
file mkdir $folder
write_timing_model $folder/${top}_$corner.lib
write_abstract_lef -bloat_occupied_layers $folder/$top.lef
