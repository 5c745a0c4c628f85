# ============================================================================
# flat_timing.tcl -- top and engines timed flat, one corner and mode
# ============================================================================

set start [clock milliseconds]

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "flat timing: $name is not set"
  }
  return [string trim $::env($name)]
}

proc lines_of {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  return [split $text \n]
}

set corner [setting CORNER]
set mode   [setting DET_SDC_MODE]
set check  [setting FLAT_CHECK]
set folder [setting FLAT_DIR]
set stem   $folder/${mode}_$corner
set side   [dict get {setup max hold min} $check]

file mkdir $folder
file delete -force $stem.summary $stem.rpt
set_thread_count [setting NUM_CORES]

# ----------------------------------------------------------------------------
# Libraries, netlists and parasitics
# ----------------------------------------------------------------------------

set roles [dict create [setting SLOW_CORNER] SLOW [setting FAST_CORNER] FAST [setting TYPICAL_CORNER] TYPICAL]
foreach library [concat [setting [dict get $roles $corner]_LIB_FILES] [setting MEMORY_LIB_FILES]] {
  read_liberty $library
}

# No LEF and no engine Liberty: every engine instance links to the module of
# the engine's own netlist.
read_verilog [setting ENGINE_NETLIST]
read_verilog [setting TOP_NETLIST]
link_design -hier [setting FLAT_TOP]

set engines [lsort [lmap cell [get_cells *] {
  if {[get_property $cell ref_name] ne [setting ENGINE_MODULE]} continue
  get_full_name $cell
}]]
if {$engines ne [lsort [setting ENGINE_INSTANCES]]} {
  error "flat timing: engine instances are {$engines}, expected {[setting ENGINE_INSTANCES]}"
}

read_spef [setting TOP_SPEF]
foreach instance $engines {
  read_spef -path $instance [setting ENGINE_SPEF]
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The port delays count from the mean arrival of the routed tree, so the
# SDC comes after the parasitics. Its set_load reaches the output nets only
# once the top's parasitics are read again.
set ::clock_tree_built 1
read_sdc [setting SDC_FILE]
read_spef [setting TOP_SPEF]

# ----------------------------------------------------------------------------
# Parasitic annotation
# ----------------------------------------------------------------------------

report_parasitic_annotation -report_unannotated > $stem.annotation
set text [join [lines_of $stem.annotation] \n]
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated_total]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  error "flat timing: no counts in $stem.annotation"
}

# A driver whose net reaches nothing needs no parasitics: unused adder and
# memory outputs, and buffers left on dangling nets.
set unannotated 0
set floating 0
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net ne "" && [llength [get_pins -of_objects $net]] > 1} {
    incr unannotated
    puts "unannotated driver with loads: $name"
  } else {
    incr floating
  }
}
if {$unannotated + $floating != $unannotated_total} {
  error "flat timing: read $unannotated + $floating unannotated drivers of $unannotated_total"
}

set drivers 0
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
  if {![get_property $pin is_hierarchical] && [get_nets -quiet -of_objects $pin] ne ""} {
    incr drivers
  }
}
set annotated [expr {$drivers - $unannotated_total - $partial}]

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

set wns [worst_slack -$side]
set tns [total_negative_slack -$side]

report_checks -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1 \
  -format end > $stem.failing
set failing 0
foreach line [lines_of $stem.failing] {
  if {[regexp {^\S+ \([^)]*\) +(-?[0-9.]+) +(-?[0-9.]+) +(-?[0-9.]+)} $line -> required actual slack]} {
    if {$slack < 0} {
      incr failing
    }
  } elseif {![regexp {^( *| *-+|\S+ group .+| +Required +Actual|Endpoint +Delay +Delay +Slack|No paths found\.)$} $line]} {
    error "flat timing: unread line in $stem.failing: $line"
  }
}
if {($wns < 0) != ($failing > 0)} {
  error "flat timing: worst slack $wns ps against $failing failing endpoints"
}

# An input port that reaches nothing is no endpoint, though the check
# lists it: the reserved smp_data bits.
check_setup -verbose -unconstrained_endpoints > $stem.unconstrained
set unconstrained 0
set unread 0
set listed 0
foreach line [lines_of $stem.unconstrained] {
  set name [string trim $line]
  if {$name eq ""} continue
  if {[string match Warning* $name]} {
    if {![regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} $name -> listed]} {
      error "flat timing: unread line in $stem.unconstrained: $name"
    }
    continue
  }
  set port [get_ports -quiet $name]
  if {$port ne "" && [get_property $port direction] eq "input"
      && [llength [get_pins -quiet -of_objects [get_nets -of_objects $port]]] == 0} {
    incr unread
  } else {
    incr unconstrained
  }
}
if {$unconstrained + $unread != $listed} {
  error "flat timing: read $unconstrained + $unread unconstrained endpoints of $listed"
}

# ----------------------------------------------------------------------------
# Clock arrival
# ----------------------------------------------------------------------------

# Each sink's arrival midway between early and late, as the port budgets
# count it. Clock gates pass the clock on and are no sinks.
set clock [setting FLAT_CLOCK]
set arrivals [dict create]
foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[string match ICG* $master]} continue
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "flat timing: no $clock arrival at [get_full_name $pin]"
  }
  set group top
  foreach instance $engines {
    if {[string first $instance/ [get_full_name $cell]] == 0} {
      set group $instance
    }
  }
  if {[string match fakeram* $master]} {
    set group memories
  }
  dict set arrivals [get_full_name $cell] [list $group [expr {($early + $late) / 2}]]
}

proc spread {values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set offset [tcl::mathfunc::max {*}[lmap value $values { expr {abs($value - $mean)} }]]
  list [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values] $offset
}

set groups [dict create]
dict for {name entry} $arrivals {
  lassign $entry group time
  dict lappend groups $group $time
  if {$group ne "memories"} {
    dict lappend groups "all flops" $time
  }
}
set all [concat {*}[dict values [dict remove $groups "all flops"]]]
lassign [spread $all] sinks insertion_min - insertion_max
lassign [spread [dict get $groups top]] - - top_mean

# Port registers: the top's registers that the named ports reach through
# logic alone, forward from inputs and backward from outputs.
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set ports [get_ports [setting FLAT_PORTS]]
set found [dict create]
set seen [dict create]
set nets [lmap port $ports { list [get_nets -of_objects $port] [get_property $port direction] }]
while {[llength $nets]} {
  set next {}
  foreach item $nets {
    lassign $item net direction
    set wanted [expr {$direction eq "input" ? "input" : "output"}]
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne $wanted
          || [get_property $pin is_register_clock]} continue
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {[dict exists $seen $direction,$name]} continue
      dict set seen $direction,$name 1
      if {[dict exists $registers $name]} {
        if {[dict exists $arrivals $name] && [lindex [dict get $arrivals $name] 0] eq "top"} {
          dict set found $name 1
        }
        continue
      }
      if {[string match ICG* [get_property $cell ref_name]]} continue
      set onward [expr {$direction eq "input" ? "output" : "input"}]
      foreach other [get_pins -of_objects $cell -filter "direction == $onward"] {
        set other_net [get_nets -quiet -of_objects $other]
        if {$other_net ne ""} {
          lappend next [list $other_net $direction]
        }
      }
    }
  }
  set nets $next
}

set port_times [lmap name [dict keys $found] { lindex [dict get $arrivals $name] 1 }]
if {[llength $port_times]} {
  lassign [spread $port_times] port_registers port_min port_mean port_max port_offset
  set port_offset_top [tcl::mathfunc::max {*}[lmap time $port_times { expr {abs($time - $top_mean)} }]]
} else {
  lassign {0 0 0 0 0 0} port_registers port_min port_mean port_max port_offset port_offset_top
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set out [open $stem.rpt w]
puts $out "flat timing of [setting FLAT_TOP] with [llength $engines] engine netlists"
puts $out "mode $mode, corner $corner, $check\n"
puts $out [format "%-22s %8s %10s %10s %10s" group sinks "min ps" "mean ps" "max ps"]
foreach group [concat top $engines memories [list "all flops"]] {
  lassign [spread [dict get $groups $group]] count low mean high
  puts $out [format "%-22s %8d %10.1f %10.1f %10.1f" $group $count $low $mean $high]
}
puts $out [format "\nport registers %d, %.1f to %.1f ps, mean %.1f ps, widest offset %.1f ps from their mean and %.1f ps from the top's" \
  $port_registers $port_min $port_max $port_mean $port_offset $port_offset_top]
foreach name [lsort [dict keys $found]] {
  set time [lindex [dict get $arrivals $name] 1]
  puts $out [format "  %-60s %8.1f %+7.1f" $name $time [expr {$time - $port_mean}]]
}
puts $out ""
close $out

report_clock_latency -clock $clock >> $stem.rpt
report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 >> $stem.rpt

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
set fields [list mode $mode corner $corner check $check \
  wns_ps [format %.2f $wns] tns_ps [format %.2f $tns] failing $failing \
  unconstrained $unconstrained unread_inputs $unread \
  drivers $drivers annotated $annotated unannotated $unannotated partial $partial floating $floating \
  sinks $sinks insertion_min_ps [format %.1f $insertion_min] insertion_max_ps [format %.1f $insertion_max] \
  top_mean_ps [format %.1f $top_mean] port_registers $port_registers \
  port_mean_ps [format %.1f $port_mean] port_offset_ps [format %.1f $port_offset] \
  port_offset_top_ps [format %.1f $port_offset_top] seconds [format %.1f $seconds]]
set out [open $stem.summary w]
puts $out [join [lmap {key value} $fields { string cat $key = $value }]]
close $out
