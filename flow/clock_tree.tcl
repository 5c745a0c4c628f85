# ============================================================================
# clock_tree.tcl -- clock tree, macro clocks, setup and hold repair
# ============================================================================

source flow/open.tcl

set block [ord::get_db_block]
set enable [get_ports [setting SCAN_ENABLE]]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Scan outputs, stitched after global placement, get the port buffers that
# the other outputs got there.
foreach port [get_ports [setting SCAN_OUT]*] {
  insert_buffer -buffer_cell [setting PORT_BUF_CELL] -net [get_nets -of_objects $port] \
    -buffer_name scan_out_buffer -net_name scan_out_net
}

# Memory clock pins off the tree. Hardened blocks stay on it, as sinks
# whose insertion delay the tree allows for.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set term [$inst findITerm clk]
  lappend macro_clocks [list $term [$term getNet]]
  $term disconnect
}

# Tree on M5 wires
set_wire_rc -clock -layer [setting CTS_WIRE_LAYER]
estimate_parasitics -placement
clock_tree_synthesis -buf_list [setting CTS_BUF_CELLS] -root_buf [setting CTS_ROOT_BUF] \
  -max_skew [setting CTS_MAX_SKEW] -sink_clustering_size [setting CTS_CLUSTER_SIZE] -apply_ndr none -no_inverters

# Each memory gets a leaf buffer of its own beside that of the registers
# nearest it, on the same parent net. Hung on a register leaf, its clock pin
# slowed that leaf past the slew limit. The search follows buffers only: a
# leaf behind the clock gate would gate the memory.
proc leaf_nets {root} {
  set found {}
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set sinks {}
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set master [[$term getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        set out [[$term getInst] findITerm Y]
        if {[$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      } elseif {[[$term getMTerm] getName] eq "CLK" && [string match *DF* [$master getName]]} {
        lappend sinks $term
      }
    }
    if {[llength $sinks]} {
      lappend found [list $net $sinks]
    }
  }
  return $found
}

foreach pair $macro_clocks {
  lassign $pair term root
  lassign [$term getAvgXY] -> px py
  set best ""
  set best_distance 1e30
  foreach leaf [leaf_nets $root] {
    lassign $leaf net sinks
    foreach sink $sinks {
      lassign [$sink getAvgXY] -> sx sy
      set distance [expr {abs($sx - $px) + abs($sy - $py)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $net
      }
    }
  }
  set leaf_buffer [[$best getFirstOutput] getInst]
  $term connect [[$leaf_buffer findITerm A] getNet]
  set inst [$term getInst]
  insert_buffer -buffer_cell [[$leaf_buffer getMaster] getName] -load_pins [get_pins "[$inst getName]/clk"] \
    -location [list [microns $px] [microns $py]] -buffer_name clkbuf_memory -net_name clknet_memory
  puts [format "memory clock %s beside %s, nearest register %.1f um" \
    [$inst getName] [$leaf_buffer getName] [microns $best_distance]]
}

# Constraints again, so port budgets count from the built tree
set ::clock_tree_built 1
read_sdc [setting SDC_FILE]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts "tree before repair"
report_clock_skew -digits 1
report_clock_latency -digits 1
foreach name [setting CORNERS] {
  puts [format "insertion %s %.1f ps" $name [mean_clock_arrival det_clk $name]]
}

# Setup in func mode, then hold with scan_en free so shift paths count too
set_case_analysis 0 $enable
repair_timing -setup -setup_margin [setting CTS_SETUP_MARGIN]
unset_case_analysis $enable
hold_cells 1
repair_timing -hold -hold_margin [setting CTS_HOLD_MARGIN]
hold_cells 0
repair_design
detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts "tree after repair"
report_clock_skew -digits 1
report_clock_latency -digits 1
foreach name [setting CORNERS] {
  puts [format "insertion %s %.1f ps" $name [mean_clock_arrival det_clk $name]]
  report_checks -path_delay min_max -scenes $name -format end -group_path_count 1 -digits 1
}

save_stage 9_cts
