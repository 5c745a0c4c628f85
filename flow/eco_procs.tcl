# ============================================================================
# eco_procs.tcl -- patch commands of the ECO stages
# ============================================================================

set ::eco_added    {}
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

# The one net joining every pin, each given as instance/pin. Placement
# numbers the nets it buffers in its own order, so a patch finds such a net
# by the pins it reaches and stops when they do not share one.
proc eco_joined_net {pins} {
  if {[llength $pins] == 0} {
    error "eco: no pins given to find a net by"
  }
  set found [dict create]
  foreach entry $pins {
    set slash [string last / $entry]
    if {$slash < 1} {
      error "eco: $entry is not instance/pin"
    }
    set inst_name [string range $entry 0 [expr {$slash - 1}]]
    set pin [string range $entry [expr {$slash + 1}] end]
    set iterm [[eco_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: $inst_name has no pin $pin"
    }
    if {[$iterm getNet] eq "NULL"} {
      error "eco: no net joins $pins, $entry is unconnected"
    }
    dict lappend found [[$iterm getNet] getName] $entry
  }
  if {[dict size $found] > 1} {
    set nets {}
    dict for {name joined} $found {
      lappend nets "$name ($joined)"
    }
    error "eco: no one net joins $pins, they lie on [dict size $found] nets: [join $nets {; }]"
  }
  return [lindex [dict keys $found] 0]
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

# Cells added, spares taken and pins moved
proc eco_record {path} {
  set block [ord::get_db_block]
  set record [open $path w]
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
}

# Register inputs on every net whose pins changed
proc eco_endpoints {} {
  set pins {}
  foreach name [dict keys $::eco_touched] {
    foreach iterm [[dict get $::eco_touched $name] getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential] && [$iterm isInputSignal]} {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return [lsort -unique $pins]
}

# Hold at the fast corner on the changed endpoints, written to a report.
# The stage stops on a miss, since the ECO runs no hold repair.
proc eco_hold_check {path} {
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
  if {$worst < 0} {
    error "eco: hold missed on a changed endpoint, see $path"
  }
}
