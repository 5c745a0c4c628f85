# ============================================================================
# power_probe.tcl -- bounds of the power levers on a signed-off level
# ============================================================================

# Reads a finished level (INPUT_DB) with a sign-off run's typical parasitics
# and workload activity (PROBE_RUN, its parasitics/TT.spef and
# activity/activity.tcl), and prints the logic's power as sign-off's groups
# count it, then again after each change below, one on top of the other.
# None is a layout: the changes ignore timing and only bound what a lever
# can give (runs/028).
#   clock buffers to RVT      the tree's buffers at the higher threshold
#   scan inputs quiet         SI pins without activity (their share in func)
#   flops to RVT              every flop at the higher threshold
#   logic to RVT              every other cell off the tree too
#   logic to smallest drive   and each at the smallest drive layout may use
# A last session without parasitics gives the pins' share.

source flow/open.tcl

set run [setting PROBE_RUN]
set period_s [expr {[setting PROBE_PERIOD_NS 0.952] * 1e-9}]
if {[setting PROBE_WIRES 1]} {
  read_spef $run/parasitics/TT.spef
}

# Sign-off's activity per pin and port, in transitions a second, as
# transitions a period
namespace eval ::so {}
set file [open $run/activity/activity.tcl]
set text [read $file]
close $file
set read 0
foreach line [split $text "\n"] {
  if {[string match {set "::so::activity*} $line]} {
    eval $line
    incr read
  }
}
if {!$read} {
  error "power probe: no activity in $run/activity/activity.tcl"
}
set annotated 0
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[info exists ::so::activity($name)]} {
    lassign $::so::activity($name) density duty
    set_power_activity -pins $pin -activity [expr {$density * $period_s}] -duty $duty
    incr annotated
  }
}
foreach port [get_ports *] {
  set name [string map {\\ {} / .} [get_full_name $port]]
  if {[info exists ::so::activity($name)]} {
    lassign $::so::activity($name) density duty
    set_power_activity -input_ports $port -activity [expr {$density * $period_s}] -duty $duty
    incr annotated
  }
}
puts "power probe: $annotated pins and ports annotated"

proc group_total {text group} {
  set start [string first "\"$group\"" $text]
  set field [string first "\"total\":" $text $start]
  set end [string first "\}" $text $field]
  if {$start < 0 || $field < 0 || $end < 0} {
    error "power probe: no total of $group"
  }
  return [string trim [string range $text [expr {$field + 8}] [expr {$end - 1}]]]
}

proc logic {label} {
  set json [setting PROBE_OUT]/probe.json
  report_power -digits 5 -format json > $json
  set file [open $json]
  set text [read $file]
  close $file
  set values {}
  foreach group {Sequential Combinational Clock} {
    lappend values [expr {[group_total $text $group] * 1e3}]
  }
  lassign $values seq comb clock
  puts [format "PROBE %-26s sequential %6.3f  combinational %6.3f  clock %6.3f  logic %6.3f mW" \
    $label $seq $comb $clock [expr {$seq + $comb + $clock}]]
}

set db [ord::get_db]
set block [ord::get_db_block]

proc swap_to {inst name} {
  set master [$::db findMaster $name]
  if {$master ne "NULL" && $name ne [[$inst getMaster] getName]} {
    $inst swapMaster $master
    return 1
  }
  return 0
}

logic "as signed off"
if {![setting PROBE_WIRES 1]} {
  exit 0
}

set count 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]] &&
      [regexp {^(.*)_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> base]} {
    incr count [swap_to $inst ${base}_ASAP7_75t_R]
  }
}
logic "clock buffers to RVT ($count)"

set scan_inputs [get_pins -hierarchical */SI]
set_power_activity -pins $scan_inputs -activity 0 -duty 0
logic "scan inputs quiet ([llength $scan_inputs])"

set count 0
foreach inst [$block getInsts] {
  if {[regexp {^(SDF[^_]*)_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> base]} {
    incr count [swap_to $inst ${base}_ASAP7_75t_R]
  }
}
logic "flops to RVT ($count)"

set count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match clkbuf* [$inst getName]] || [regexp {^(TAPCELL|FILLER|DECAP|fakeram)} $master]} {
    continue
  }
  if {[regexp {^(.*)_ASAP7_75t_(L|SL)$} $master -> base]} {
    incr count [swap_to $inst ${base}_ASAP7_75t_R]
  }
}
logic "logic to RVT ($count)"

# Smallest drive of each family that layout may use, at RVT
set smallest [dict create]
set barred [setting LAYOUT_DONT_USE_CELLS]
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {![regexp {^(.*)x(\d+(?:p\d+)?f?)_ASAP7_75t_R$} $name -> family size]} {
      continue
    }
    set skip 0
    foreach pattern $barred {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    if {$skip} {
      continue
    }
    set value [string map {p . f {}} $size]
    if {![dict exists $smallest $family] || $value < [lindex [dict get $smallest $family] 0]} {
      dict set smallest $family [list $value $name]
    }
  }
}
set count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match clkbuf* [$inst getName]] || [regexp {^(SDF|DFF|ICG|TAP|FILL|DECAP|fakeram|TIE)} $master]} {
    continue
  }
  if {[regexp {^(.*)x(\d+(?:p\d+)?f?)_ASAP7_75t_(L|SL|R)$} $master -> family] && [dict exists $smallest $family]} {
    incr count [swap_to $inst [lindex [dict get $smallest $family] 1]]
  }
}
logic "logic to smallest drive ($count)"
