# ============================================================================
# eco_procs.tcl -- patch commands of the ECO stages
# ============================================================================

set ::eco_added    {}
set ::eco_anchors  [dict create]
set ::eco_spares   {}
set ::eco_rewired  {}
set ::eco_touched  [dict create]
set ::eco_chain_after [dict create]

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
    # Verilog netlists cannot hold a net and an instance of one name.
    if {[$block findInst $name] ne "NULL"} {
      error "eco: net $name would take an instance's name"
    }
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

# Net on a pin given as instance/pin
proc eco_load_net {entry} {
  set slash [string last / $entry]
  if {$slash < 1} {
    error "eco: $entry is not instance/pin"
  }
  return [[eco_inst [string range $entry 0 [expr {$slash - 1}]]] findITerm [string range $entry [expr {$slash + 1}] end]]
}

# Buffers and inverters that a lookup may pass
proc eco_repeater {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB)} $master]} {
    return buffer
  }
  if {[regexp {^INV} $master]} {
    return inverter
  }
  return ""
}

# Driver of a net behind buffers and inverters, and whether it arrives
# inverted
proc eco_source {net} {
  set inverted 0
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      set ports [$net getBTerms]
      if {[llength $ports] != 1} {
        error "eco: net [$net getName] has no driver"
      }
      return [list "port [[lindex $ports 0] getName]" $inverted]
    }
    set inst [$driver getInst]
    set kind [eco_repeater $inst]
    if {$kind eq ""} {
      return [list "[$inst getName]/[[$driver getMTerm] getName]" $inverted]
    }
    if {$kind eq "inverter"} {
      set inverted [expr {!$inverted}]
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      error "eco: [$inst getName] has no input net"
    }
  }
}

# The net at a named load pin. Placement and repair buffer a signal in
# their own order, so the other pins need only reach the same driver
# through buffers and inverters, with the same polarity.
proc eco_traced_net {pin others} {
  set iterm [eco_load_net $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: no net on $pin"
  }
  set net [$iterm getNet]
  lassign [eco_source $net] driver inverted
  foreach other $others {
    set load [eco_load_net $other]
    if {$load eq "NULL" || [$load getNet] eq "NULL"} {
      error "eco: no net on $other"
    }
    lassign [eco_source [$load getNet]] source polarity
    if {$source ne $driver || $polarity != $inverted} {
      set shown [expr {$polarity ? "inverted " : ""}]
      error "eco: $other traces back to $shown$source, not to the driver of $pin ($driver[expr {$inverted ? ", inverted" : ""}])"
    }
  }
  return [$net getName]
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

# Bus registers are stored with escaped brackets
proc flop {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc qn {name} {
  return [eco_pin_net [flop $name] QN]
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
  dict set ::eco_anchors $name $anchor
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

  # The next flop's scan input moves to the new flop. Repair may have put
  # buffers in the chain link, so the new flop goes in front of the scan
  # input that the link reaches and takes the buffered net.
  set reached {}
  set nets [list $link]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set next [$iterm getInst]
      if {![$iterm isInputSignal] || $next eq $inst} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend reached [list $next $net]
      } elseif {[eco_repeater $next] eq "buffer"} {
        lappend nets [[$next findITerm Y] getNet]
      }
    }
  }
  if {[llength $reached] != 1} {
    error "eco: $neighbour reaches [llength $reached] scan inputs, not one"
  }
  lassign [lindex $reached 0] next feed
  connect_pin $next SI $qn
  connect_pin $inst SI [$feed getName]
  dict set ::eco_chain_after [$near getName] [$inst getName]
  return $inst
}

# Placed cells locked while new ones are legalized
proc eco_lock {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  return $held
}

proc eco_unlock {held} {
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# Old wires of every net whose pins changed, so the router takes them anew
proc eco_drop_wires {} {
  foreach name [dict keys $::eco_touched] {
    set wire [[dict get $::eco_touched $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# Cells added, spares taken and pins moved
proc eco_record {path} {
  set block [ord::get_db_block]
  set record [open $path w]
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  set farthest {0 ""}
  foreach name $::eco_added {
    set inst [$block findInst $name]
    set anchor [dict get $::eco_anchors $name]
    lassign [$inst getLocation] x y
    lassign [[$block findInst $anchor] getLocation] anchor_x anchor_y
    set distance [expr {double(abs($x - $anchor_x) + abs($y - $anchor_y)) / $unit}]
    puts $record "added $name [[$inst getMaster] getName] $x $y, [format %.2f $distance] um from $anchor"
    if {$distance > [lindex $farthest 0]} {
      set farthest [list $distance $name]
    }
  }
  puts $record "farthest [lindex $farthest 1], [format %.2f [lindex $farthest 0]] um from its anchor"
  foreach name $::eco_spares {
    puts $record "spare $name [[[$block findInst $name] getMaster] getName]"
  }
  foreach entry $::eco_rewired {
    puts $record "rewired $entry"
  }
  puts $record "nets [dict size $::eco_touched]"
  close $record
}

# Register data inputs on every net whose pins changed. A clock pin is no
# endpoint: its slack is that of the paths the register launches.
proc eco_endpoints {} {
  set pins {}
  foreach name [dict keys $::eco_touched] {
    foreach iterm [[dict get $::eco_touched $name] getITerms] {
      set inst [$iterm getInst]
      set mterm [$iterm getMTerm]
      if {![[$inst getMaster] isSequential] || ![$iterm isInputSignal]} {
        continue
      }
      if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"} {
        continue
      }
      lappend pins "[$inst getName]/[$mterm getName]"
    }
  }
  return [lsort -unique $pins]
}

# Hold at the fast corner on the changed endpoints, written to a report.
# The stage stops on a miss unless a hold step follows.
proc eco_hold_check {path {repair_follows 0}} {
  set pins [get_pins [eco_endpoints]]
  report_checks -path_delay min -to $pins -scenes [setting FAST_CORNER] -format end \
    -group_path_count 1000 -endpoint_path_count 1 -digits 1 > $path
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin slack_min]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  puts "eco hold: [llength $pins] changed endpoints, worst [format %.1f $worst] ps, in $path"
  if {$worst < 0 && !$repair_follows} {
    error "eco: hold missed on a changed endpoint, see $path"
  }
}

# Hold buffers in front of the changed endpoints that miss at the fast
# corner, each placed beside its endpoint and listed with the patch's
# cells. Every other cell stays where it is.
proc eco_hold_repair {} {
  for {set round 1} {$round <= 3} {incr round} {
    set missed {}
    foreach pin [eco_endpoints] {
      if {[get_property [get_pins $pin] slack_min] < 0} {
        lappend missed $pin
      }
    }
    puts "eco hold repair, round $round: [llength $missed] changed endpoints miss"
    if {[llength $missed] == 0} {
      return
    }

    global_route -start_incremental
    set held [eco_lock]
    foreach pin $missed {
      set iterm [eco_load_net $pin]
      set inst [$iterm getInst]
      set name eco_hold_[llength [lsearch -all $::eco_added eco_hold_*]]
      eco_cell $name [setting HOLD_BUF_CELL] [$inst getName] [list A [[$iterm getNet] getName] Y ${name}_net]
      connect_pin $inst [[$iterm getMTerm] getName] ${name}_net
      puts "eco hold repair: $name in front of $pin"
    }
    detailed_placement
    eco_unlock $held
    eco_drop_wires
    global_route -end_incremental
    estimate_parasitics -global_routing
  }
}
