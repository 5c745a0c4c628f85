# ============================================================================
# route.tcl -- detailed routing and repair on extracted wires
# ============================================================================

set ::clock_tree_built 1
source flow/open.tcl

set folder [setting RESULTS_DIR]
set_propagated_clock [all_clocks]

# Layers and guides
set signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]
set_global_routing_layer_adjustment $signal [setting ROUTE_ADJUSTMENT]
set_routing_layers -signal $signal -clock [setting MIN_CLK_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]
global_route

# Detailed routes, antennas cured on the way
detailed_route -output_drc $folder/11_route_drc.rpt -bottom_routing_layer [setting MIN_ROUTING_LAYER] \
  -top_routing_layer [setting MAX_ROUTING_LAYER]
puts "antenna violations [check_antennas -report_file $folder/11_route_antenna.rpt]"

# Repair on extracted wires
set_extraction_rules_file [setting RCX_RULES]
repair_routed_timing -rounds 2 -setup_margin 0 -hold_margin 2 \
  -extract_args [list -ext_model_file [setting RCX_RULES]]

# Summary
extract_parasitics -for_timing -ext_model_file [setting RCX_RULES]
report_clock_skew -digits 1
report_clock_latency -digits 1
foreach name [setting CORNERS] {
  report_checks -path_delay min_max -scenes $name -format end -group_path_count 1 -digits 1
}
detailed_route -check_only
puts "wiring faults [check_wiring]"

save_stage 11_route
