# ============================================================================
# recover.tcl -- power recovery on the routed database: threshold swaps
# ============================================================================

# The low-power revision's recovery stage between detailed routing and the
# finish (specification, section 17.3). First, flops that repair made
# larger go back to the smallest drive where their paths allow; their
# nets are routed again, and a route repair follows. Then cells off the
# clock tree whose
# paths keep slack move to a flavour of higher threshold voltage, whose
# internal power and leakage are lower: LVT and SLVT to RVT, and SLVT that
# can't go that far to LVT. The flavours share footprint, pins and metal,
# so the routes stay as they are. Setup at the slow corner is held to
# RECOVER_SETUP_FLOOR in both modes (scan_en free) on extracted wires, and
# hold at the fast corner to RECOVER_HOLD_FLOOR. Cells are tried in batches
# from the most slack down; a batch that breaks a floor is taken back and
# tried again in quarters, down to single cells, which stay as they were.
# Writes 11_recover and a record of the swaps, RESULTS_DIR/recover.txt.

set ::clock_tree_built 1
source flow/open.tcl

set folder [setting RESULTS_DIR]
set block [ord::get_db_block]
set db [ord::get_db]
set_propagated_clock [all_clocks]
set_extraction_rules_file [setting RCX_RULES]
extract_parasitics -for_timing -ext_model_file [setting RCX_RULES]

set setup_floor [setting RECOVER_SETUP_FLOOR]
set hold_floor [setting RECOVER_HOLD_FLOOR]
set slow [setting SLOW_CORNER]
set fast [setting FAST_CORNER]
if {$setup_floor eq "" || $hold_floor eq ""} {
  error "recover: RECOVER_SETUP_FLOOR and RECOVER_HOLD_FLOOR must be set"
}

proc worst {} {
  list [worst_slack -max -corner $::slow] [worst_slack -min -corner $::fast]
}

proc meets {} {
  lassign [worst] setup hold
  expr {$setup >= $::setup_floor && $hold >= $::hold_floor}
}

lassign [worst] setup_before hold_before
puts [format "recover: before, setup %.1f ps at %s, hold %.1f ps at %s" $setup_before $slow $hold_before $fast]
# A level that routes below a floor has nothing to give, so it passes to
# the finish as routed, and the record says so.
if {$setup_before < $setup_floor || $hold_before < $hold_floor} {
  puts "recover: below a floor as routed, no cell swapped"
  set record [open $folder/recover.txt w]
  puts $record [format "before  setup %.1f ps at %s, hold %.1f ps at %s" $setup_before $slow $hold_before $fast]
  puts $record "below a floor as routed, no cell swapped"
  close $record
  save_stage 11_recover
  exit
}

# Cells that may move up: flavour L or SL, not on a clock net, with the
# same cell in a higher flavour that layout may use.
set dont_use [setting LAYOUT_DONT_USE_CELLS]
proc allowed {name} {
  foreach pattern $::dont_use {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return [expr {[$::db findMaster $name] ne "NULL"}]
}

proc on_clock {inst} {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return [string match clkbuf* [$inst getName]]
}

proc cell_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]]] {
    set value [get_property $pin slack_max]
    if {$value ne "" && $value ne "INF" && $value < $worst} {
      set worst $value
    }
  }
  return $worst
}

# swap LIST: each entry {inst from to}; to or from
proc apply {moves which} {
  foreach move $moves {
    lassign $move inst from to
    $inst swapMaster [$::db findMaster [expr {$which eq "to" ? $to : $from}]]
  }
}

proc try_moves {moves} {
  set kept {}
  set queue [list $moves]
  while {[llength $queue]} {
    set queue [lassign $queue batch]
    if {![llength $batch]} {
      continue
    }
    apply $batch to
    if {[meets]} {
      lappend kept {*}$batch
      continue
    }
    apply $batch from
    if {[llength $batch] == 1} {
      continue
    }
    set size [expr {max(1, [llength $batch] / 4)}]
    for {set i 0} {$i < [llength $batch]} {incr i $size} {
      lappend queue [lrange $batch $i [expr {$i + $size - 1}]]
    }
  }
  return $kept
}

set record [open $folder/recover.txt w]
puts $record [format "before  setup %.1f ps at %s, hold %.1f ps at %s" $setup_before $slow $hold_before $fast]

# ----------------------------------------------------------------------------
# Flops to the smallest drive
# ----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^SDFHx([2-9])_ASAP7_75t_(L|SL|R)$} $master -> drive flavour]} {
    continue
  }
  set new SDFHx1_ASAP7_75t_$flavour
  if {![allowed $new]} {
    continue
  }
  lappend flops [list [cell_slack $inst] $inst $master $new]
}
set moves {}
foreach entry [lsort -real -decreasing -index 0 $flops] {
  lassign $entry slack inst from to
  lappend moves [list $inst $from $to]
}
# Routing their nets again cost 1.8 ps on the first try (runs/028), so
# the flops stop 5 ps above the floor on the old wires.
set floor $setup_floor
set setup_floor [expr {$floor + 5.0}]
set kept {}
for {set i 0} {$i < [llength $moves]} {incr i 400} {
  lappend kept {*}[try_moves [lrange $moves $i [expr {$i + 399}]]]
}
set setup_floor $floor
lassign [worst] setup hold
puts [format "recover: flops to x1, %d of %d, setup %.1f ps, hold %.1f ps on the old wires" \
  [llength $kept] [llength $moves] $setup $hold]
puts $record [format "flops   to x1 %6d of %6d cells, setup %.1f ps, hold %.1f ps on the old wires" \
  [llength $kept] [llength $moves] $setup $hold]
foreach move $kept {
  lassign $move inst from to
  puts $record "  [$inst getName] $from $to"
}

# The smaller flop keeps its origin; the nets on its pins are routed anew.
if {[llength $kept]} {
  set signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]
  set_global_routing_layer_adjustment $signal [setting ROUTE_ADJUSTMENT]
  set_routing_layers -signal $signal -clock [setting MIN_CLK_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]
  global_route -start_incremental
  set touched [dict create]
  foreach move $kept {
    foreach term [[lindex $move 0] getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $folder/11_recover_drc.rpt -bottom_routing_layer [setting MIN_ROUTING_LAYER] \
    -top_routing_layer [setting MAX_ROUTING_LAYER]
  puts "antenna violations [check_antennas -report_file $folder/11_recover_antenna.rpt]"
  repair_routed_timing -rounds 1 -setup_margin 0 -hold_margin 2 \
    -extract_args [list -ext_model_file [setting RCX_RULES]]
  extract_parasitics -for_timing -ext_model_file [setting RCX_RULES]
  lassign [worst] setup hold
  puts [format "recover: %d nets routed again, setup %.1f ps, hold %.1f ps" [dict size $touched] $setup $hold]
  puts $record [format "routed  %d nets again, setup %.1f ps, hold %.1f ps" [dict size $touched] $setup $hold]
  if {![meets]} {
    error "recover: below a floor after routing the smaller flops again"
  }
}

# ----------------------------------------------------------------------------
# Threshold swaps
# ----------------------------------------------------------------------------

foreach {pass target} {1 R 2 L} {
  set candidates {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master -> base flavour]} {
      continue
    }
    if {$target eq "L" && $flavour ne "SL"} {
      continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $base] || [on_clock $inst]} {
      continue
    }
    set new ${base}_ASAP7_75t_$target
    if {![allowed $new]} {
      continue
    }
    lappend candidates [list [cell_slack $inst] $inst $master $new]
  }
  set candidates [lsort -real -decreasing -index 0 $candidates]
  set moves {}
  foreach entry $candidates {
    lassign $entry slack inst from to
    lappend moves [list $inst $from $to]
  }
  # Batches of 400 from the most slack down
  set kept {}
  for {set i 0} {$i < [llength $moves]} {incr i 400} {
    lappend kept {*}[try_moves [lrange $moves $i [expr {$i + 399}]]]
  }
  lassign [worst] setup hold
  puts [format "recover: pass %d to %s, %d of %d cells moved, setup %.1f ps, hold %.1f ps" \
    $pass $target [llength $kept] [llength $moves] $setup $hold]
  puts $record [format "pass %d  to %-2s %6d of %6d cells, setup %.1f ps, hold %.1f ps" \
    $pass $target [llength $kept] [llength $moves] $setup $hold]
  foreach move $kept {
    lassign $move inst from to
    puts $record "  [$inst getName] $from $to"
  }
}
close $record

if {![meets]} {
  error "recover: below a floor at the end"
}
foreach name [setting CORNERS] {
  report_checks -path_delay min_max -scenes $name -format end -group_path_count 1 -digits 1
}
detailed_route -check_only
puts "wiring faults [check_wiring]"
save_stage 11_recover
