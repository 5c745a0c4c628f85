# ============================================================================
# eco_stage.tcl -- functional patch on the routed engine
# ============================================================================

set ::clock_tree_built 1
source flow/open.tcl

set block  [ord::get_db_block]
set db     [ord::get_db]
set folder [setting RESULTS_DIR]
set top    [setting DESIGN_TOP]
set_propagated_clock [all_clocks]

set ::eco_added    {}
set ::eco_spares   {}
set ::eco_rewired  {}
set ::eco_touched  [dict create]
set ::eco_chain_after [dict create]

# ----------------------------------------------------------------------------
# Patch commands
# ----------------------------------------------------------------------------

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc eco_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# Net on an existing pin, for patches that name a pin rather than a net
proc eco_pin_net {inst_name pin} {
  set iterm [[eco_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: no net on $inst_name/$pin"
  }
  return [[$iterm getNet] getName]
}

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::eco_touched [$net getName] $net
  }
}

proc connect_pin {inst pin net_name} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    touch [$iterm getNet]
    $iterm disconnect
  }
  set net [eco_net $net_name]
  $iterm connect $net
  touch $net
}

# A new cell, placed at an anchor cell and legalized later
proc eco_cell {name master_name anchor pins} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  lassign [[eco_inst $anchor] getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach {pin net} $pins {
    connect_pin $inst $pin $net
  }
  lappend ::eco_added $name
  return $inst
}

# A spare gate of the group, its tied inputs taken over
proc eco_spare {group master_name pins} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp "^spare_${group}_\[0-9\]+\$" $name]} {
      continue
    }
    if {[[$inst getMaster] getName] ne $master_name || $name in $::eco_spares} {
      continue
    }
    foreach {pin net} $pins {
      connect_pin $inst $pin $net
    }
    lappend ::eco_spares $name
    return $inst
  }
  error "eco: no free $master_name left in spare group $group"
}

# An existing pin moved to another net
proc eco_rewire {inst_name pin net_name} {
  connect_pin [eco_inst $inst_name] $pin $net_name
  lappend ::eco_rewired "$inst_name/$pin $net_name"
}

# A new register as a scan flop on its neighbour's clock leaf, stitched into
# the chain right after that neighbour
proc eco_flop {name master_name neighbour d qn} {
  set near [eco_inst $neighbour]
  set clock [[$near findITerm CLK] getNet]
  set enable [[$near findITerm SE] getNet]
  set link [[$near findITerm QN] getNet]
  if {$clock eq "NULL" || $enable eq "NULL" || $link eq "NULL"} {
    error "eco: $neighbour is no stitched scan flop"
  }
  set inst [eco_cell $name $master_name $neighbour [list D $d QN $qn CLK [$clock getName] SE [$enable getName]]]

  # The next flop's scan input moves to the new flop.
  set moved 0
  foreach iterm [$link getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [$iterm getInst] ne $inst} {
      connect_pin [$iterm getInst] SI $qn
      incr moved
    }
  }
  if {$moved != 1} {
    error "eco: $neighbour feeds $moved scan inputs directly, not one"
  }
  connect_pin $inst SI [$link getName]
  dict set ::eco_chain_after [$near getName] [$inst getName]
  return $inst
}

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------

remove_fillers

set signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]
set_global_routing_layer_adjustment $signal [setting ROUTE_ADJUSTMENT]
set_routing_layers -signal $signal -clock [setting MIN_CLK_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]
global_route -start_incremental

# Every placed cell stays where it is.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

source [setting ECO_PATCH]

# New cells into free sites, nothing else moves
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of every net whose pins changed
foreach name [dict keys $::eco_touched] {
  set net [dict get $::eco_touched $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $folder/12_eco_drc.rpt -bottom_routing_layer [setting MIN_ROUTING_LAYER] \
  -top_routing_layer [setting MAX_ROUTING_LAYER]
puts "antenna violations [check_antennas -report_file $folder/12_eco_antenna.rpt]"

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

set record [open $folder/eco_cells.txt w]
foreach name $::eco_added {
  set inst [$block findInst $name]
  puts $record "added $name [[$inst getMaster] getName] [$inst getLocation]"
}
foreach name $::eco_spares {
  puts $record "spare $name [[[$block findInst $name] getMaster] getName]"
}
foreach entry $::eco_rewired {
  puts $record "rewired $entry"
}
puts $record "nets [dict size $::eco_touched]"
close $record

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

write_gds -tech [setting GDS_LAYER_TECH] -cells [setting GDS_FILES] -allow_empty {fakeram7_.*} $folder/$top.gds
