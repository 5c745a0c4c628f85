# ============================================================================
# scan_stitch.tcl -- scan chains by clock domain, stitched by location
# ============================================================================

source flow/open.tcl

set block [ord::get_db_block]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

# Clock port behind a clock pin
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Scan flops fed within three gates
proc flops_fed_by {inst} {
  set found {}
  set nets [list [[$inst findITerm QN] getNet]]
  for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        if {[$load getIoType] ne "INPUT"} {
          continue
        }
        set other [$load getInst]
        set master [$other getMaster]
        if {[string match SDFH* [$master getName]]} {
          if {[[$load getMTerm] getName] eq "D"} {
            lappend found $other
          }
        } elseif {![$master isBlock] && ![string match ICG* [$master getName]]} {
          foreach term [$other getITerms] {
            if {[$term getIoType] eq "OUTPUT" && [$term getNet] ne "NULL"} {
              lappend next [$term getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

# Second stage by closest name
proc second_stage {inst} {
  set name [$inst getName]
  set best ""
  set best_length -1
  foreach other [flops_fed_by $inst] {
    set length 0
    set other_name [$other getName]
    while {$length < [string length $name] && [string index $name $length] eq [string index $other_name $length]} {
      incr length
    }
    if {$length > $best_length} {
      set best $other
      set best_length $length
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Scan flops by clock port
# ----------------------------------------------------------------------------

set domains [dict create]
set engines {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "engine"} {
    lappend engines [list [$inst getName] $inst]
  } elseif {[string match SDFH* $master]} {
    set clock [clock_port [$inst findITerm CLK]]
    if {$clock eq ""} {
      error "scan: no clock port found behind [$inst getName]"
    }
    dict lappend domains $clock $inst
  }
}
set engines [lmap pair [lsort -dictionary -index 0 $engines] {lindex $pair 1}]

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------

# A synchronizer's first stage goes right before its own second stage. No
# chain then ends on it, and it feeds no other flop.
proc units_of {flops} {
  set seconds [dict create]
  set units {}
  foreach inst $flops {
    if {[string match *first_stage* [$inst getName]]} {
      set second [second_stage $inst]
      if {$second eq ""} {
        error "scan: no second stage found after [$inst getName]"
      }
      dict set seconds [$second getName] 1
      lappend units [list $inst $second]
    }
  }
  foreach inst $flops {
    if {![string match *first_stage* [$inst getName]] && ![dict exists $seconds [$inst getName]]} {
      lappend units [list $inst]
    }
  }
  return $units
}

# The walk goes through bands across the die's long side, each band in turn
# the other way, and ends on the side of the output ports. A wide die gets
# bands of rows, where no step of a chain crosses the engine row.
proc by_location {units end_east} {
  set die [[ord::get_db_block] getDieArea]
  set across [expr {[$die dx] > 1.5 * [$die dy]}]
  set bands [dict create]
  foreach unit $units {
    lassign [[lindex $unit 0] getLocation] x y
    if {$across} {
      set band [expr {-int([microns $y] / 2.7)}]
      set along $x
    } else {
      set band [expr {$end_east ? int([microns $x] / 5.0) : -int([microns $x] / 5.0)}]
      set along $y
    }
    dict lappend bands $band [list $along $unit]
  }

  set order [lsort -integer [dict keys $bands]]
  set rising [expr {$across ? $end_east ^ (([llength $order] - 1) % 2) : 1}]
  set result {}
  foreach band $order {
    set entries [lsort -integer -index 0 [dict get $bands $band]]
    if {!$rising} {
      set entries [lreverse $entries]
    }
    foreach entry $entries {
      lappend result [lindex $entry 1]
    }
    set rising [expr {!$rising}]
  }
  return $result
}

# Port in the east half
proc on_east_side {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  lassign [$bterm getFirstPinLocation] found x y
  return [expr {$x > [[$block getDieArea] xCenter]}]
}

# Dealing units out in turn lets every chain sweep the whole walk and end
# near its output port.
proc deal {units parts} {
  set result [lrepeat $parts {}]
  set index 0
  foreach unit $units {
    lset result $index [concat [lindex $result $index] [list $unit]]
    set index [expr {($index + 1) % $parts}]
  }
  return $result
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set made 0

proc new_net {stem} {
  global made
  incr made
  return [odb::dbNet_create [ord::get_db_block] "scan_net_${made}_$stem"]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc loads_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend found $iterm
    }
  }
  return $found
}

# Unread net and its drivers
proc prune {net} {
  if {$net eq "NULL" || [llength [loads_of $net]] || [llength [$net getBTerms]]} {
    return
  }
  set behind {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[is_buffer $inst] || [string match TIE* [[$inst getMaster] getName]]} {
      foreach term [$inst getITerms] {
        if {[$term getIoType] eq "INPUT" && [$term getNet] ne "NULL"} {
          lappend behind [$term getNet]
        }
      }
      odb::dbInst_destroy $inst
    }
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
  foreach other $behind {
    prune $other
  }
}

# Chain start behind any port buffer
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  set loads [loads_of $net]
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    set output [[[lindex $loads 0] getInst] findITerm Y]
    if {[$output getNet] eq "NULL"} {
      $output connect [new_net $name]
    }
    set net [$output getNet]
  }
  return $net
}

# Input pin onto a net
#
# Timing repair may already have buffered the synthesized chain between
# the engines. The old net is pruned, or those buffers stay behind with
# neither driver nor load.
proc attach {iterm net} {
  set old [$iterm getNet]
  if {$old eq $net} {
    return
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    prune $old
  }
  $iterm connect $net
}

# Net that an element drives
proc output_net {element} {
  lassign $element kind inst chain
  if {$kind eq "flop"} {
    set iterm [$inst findITerm QN]
    if {[$iterm getNet] eq "NULL"} {
      $iterm connect [new_net [$inst getName]]
    }
    return [$iterm getNet]
  }
  set iterm [$inst findITerm "[setting SCAN_OUT]\[$chain\]"]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  set net [new_net [$inst getName]]
  $iterm connect $net
  return $net
}

proc input_pin {element} {
  lassign $element kind inst chain
  if {$kind eq "flop"} {
    return [$inst findITerm SI]
  }
  return [$inst findITerm "[setting SCAN_IN]\[$chain\]"]
}

# Chain end at the output port
proc finish_chain {net index} {
  set bterm [[ord::get_db_block] findBTerm "[setting SCAN_OUT]\[$index\]"]
  set old [$bterm getNet]
  set driver ""
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
  }
  if {$driver ne "" && [is_buffer $driver]} {
    attach [$driver findITerm A] $net
    return
  }
  if {$old ne "NULL"} {
    $bterm disconnect
    prune $old
  }
  $bterm connect $net
}

set record [open [setting RESULTS_DIR]/scan_chains.txt w]

proc stitch {index clock elements} {
  global record
  set net [port_net "[setting SCAN_IN]\[$index\]"]
  puts $record "chain $index $clock [llength $elements]"
  foreach element $elements {
    attach [input_pin $element] $net
    set net [output_net $element]
    lassign $element kind inst chain
    puts $record "  $kind [$inst getName] $chain"
  }
  finish_chain $net $index
  puts "scan: chain $index on $clock with [llength $elements] elements"
}

foreach spec [setting SCAN_CHAINS] {
  lassign [split $spec :] clock indices
  set indices [split $indices ,]
  set flops [expr {[dict exists $domains $clock] ? [dict get $domains $clock] : {}}]
  set threaded {}
  foreach engine $engines {
    if {[clock_port [$engine findITerm det_clk]] eq $clock} {
      lappend threaded $engine
    }
  }
  set end_east [on_east_side "[setting SCAN_OUT]\[[lindex $indices 0]\]"]
  set parts [deal [by_location [units_of $flops] $end_east] [llength $indices]]
  foreach index $indices part $parts {
    set elements {}
    foreach engine $threaded {
      lappend elements [list engine $engine $index]
    }
    foreach unit $part {
      foreach inst $unit {
        lappend elements [list flop $inst ""]
      }
    }
    stitch $index $clock $elements
  }
}
close $record

# Nets left without pins
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

save_stage 7_stitch
