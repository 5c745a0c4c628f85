# ============================================================================
# global_route.tcl -- global routes, repair on routed wires
# ============================================================================

# The constraints count port budgets from the built tree.
set ::clock_tree_built 1
source flow/open.tcl

set folder [setting RESULTS_DIR]
set enable [get_ports [setting SCAN_ENABLE]]
set_propagated_clock [all_clocks]

# Layers
set signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]
set_global_routing_layer_adjustment $signal [setting ROUTE_ADJUSTMENT]
set_routing_layers -signal $signal -clock [setting MIN_CLK_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]

# First routes
global_route -congestion_report_file $folder/congestion.rpt
estimate_parasitics -global_routing
puts "global route before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair on routed wires
repair_design
set_case_analysis 0 $enable
repair_timing -setup -setup_margin [setting ROUTE_SETUP_MARGIN]
unset_case_analysis $enable
hold_cells 1
repair_timing -hold -hold_margin [setting ROUTE_HOLD_MARGIN]
hold_cells 0
detailed_placement
check_placement -verbose

# Routes after repair
global_route -congestion_report_file $folder/congestion.rpt
estimate_parasitics -global_routing
puts "global route after repair"
report_clock_skew -digits 1
report_clock_latency -digits 1
foreach name [setting CORNERS] {
  report_checks -path_delay min_max -scenes $name -format end -group_path_count 1 -digits 1
}
report_tns -digits 1

save_stage 10_global_route
