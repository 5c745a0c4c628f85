# ============================================================================
# eco_stage.tcl -- functional patch on a routed level
# ============================================================================

set ::clock_tree_built 1
source flow/open.tcl

set block  [ord::get_db_block]
set db     [ord::get_db]
set folder [setting RESULTS_DIR]
set top    [setting DESIGN_TOP]
set_propagated_clock [all_clocks]

source flow/eco_procs.tcl

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------

remove_fillers

set signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]
set_global_routing_layer_adjustment $signal [setting ROUTE_ADJUSTMENT]
set_routing_layers -signal $signal -clock [setting MIN_CLK_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]
global_route -start_incremental

# Every placed cell stays where it is.
set held [eco_lock]

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

source [setting ECO_PATCH]

# New cells into free sites, nothing else moves
detailed_placement
eco_unlock $held
check_placement -verbose
eco_drop_wires
global_route -end_incremental

# Hold on the changed endpoints before routing. Timing the design here
# changes what the detailed router gives, so a stage that must rebuild a
# released layout leaves this out.
if {[setting ECO_HOLD_BEFORE_ROUTE 0]} {
  estimate_parasitics -global_routing
  eco_hold_check $folder/12_eco_hold_placed.rpt [setting ECO_HOLD_REPAIR 0]
  if {[setting ECO_HOLD_REPAIR 0]} {
    eco_hold_repair
    eco_hold_check $folder/12_eco_hold_repaired.rpt
  }
}

detailed_route -output_drc $folder/12_eco_drc.rpt -bottom_routing_layer [setting MIN_ROUTING_LAYER] \
  -top_routing_layer [setting MAX_ROUTING_LAYER]
puts "antenna violations [check_antennas -report_file $folder/12_eco_antenna.rpt]"

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

eco_record $folder/eco_cells.txt

# Scan chains with the new flops in place
set base [open [setting ECO_BASE_CHAINS] r]
set lines {}
set header -1
set added_here 0
foreach line [split [string trimright [read $base] "\n"] "\n"] {
  if {[regexp {^chain (\S+) (\S+) (\d+)$} $line -> index clock count]} {
    if {$header >= 0} {
      lset lines $header [list $header_text [expr {$header_count + $added_here}]]
    }
    set header [llength $lines]
    set header_text "chain $index $clock"
    set header_count $count
    set added_here 0
    lappend lines [list $header_text $count]
    continue
  }
  lappend lines [list $line]
  if {[regexp {^\s*flop (\S+)} $line -> name]} {
    while {[dict exists $::eco_chain_after $name]} {
      set name [dict get $::eco_chain_after $name]
      lappend lines [list "  flop $name "]
      incr added_here
    }
  }
}
if {$header >= 0} {
  lset lines $header [list $header_text [expr {$header_count + $added_here}]]
}
close $base
set chains [open $folder/scan_chains.txt w]
foreach entry $lines {
  puts $chains [join $entry " "]
}
close $chains

# ----------------------------------------------------------------------------
# Timing, fill and GDS
# ----------------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file [setting RCX_RULES]
eco_hold_check $folder/12_eco_hold_routed.rpt
report_clock_skew -digits 1
foreach name [setting CORNERS] {
  report_checks -path_delay min_max -scenes $name -format end -group_path_count 1 -digits 1
}
detailed_route -check_only
puts "wiring faults [check_wiring]"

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
