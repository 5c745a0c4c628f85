# ============================================================================
# power_estimate.tcl -- workload power of a saved stage, for comparisons
# ============================================================================

# Plays the workload's port activity (POWER_VCD, scope POWER_SCOPE) through
# the netlist of INPUT_DB without delays, at the typical corner, with wires
# estimated from the placement (8_place, 9_cts), from the global routes
# (10_global_route) or extracted (11_route, 12_final), and writes the power
# by group into POWER_REPORT. The figures serve to compare two layouts at
# the same stage; sign-off's power check on the routed, extracted level is
# the measure (specification, section 17.2). The memories' read data have
# no function in Liberty and toggle 0.1 times a cycle here, where the
# workload's simulation in sign-off gives them about 0.3.

set ::clock_tree_built [expr {$::env(POWER_STAGE) ne "8_place"}]
source flow/open.tcl

set stage [setting POWER_STAGE]
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
switch -- $stage {
  8_place - 9_cts { estimate_parasitics -placement }
  10_global_route { estimate_parasitics -global_routing }
  11_route - 11_recover - 12_final { extract_parasitics -for_timing -ext_model_file [setting RCX_RULES] }
  default { error "power estimate: no parasitics for stage $stage" }
}

report_power_profile -input_vcd [setting POWER_VCD] -scope [setting POWER_SCOPE]

proc group_total {text group} {
  set start [string first "\"$group\"" $text]
  if {$start < 0} {
    error "power estimate: no group $group in the report"
  }
  set field [string first "\"total\":" $text $start]
  set end [string first "\}" $text $field]
  return [string trim [string range $text [expr {$field + 8}] [expr {$end - 1}]]]
}

set json [setting POWER_REPORT].json
report_power -digits 5 -format json > $json
set file [open $json]
set text [read $file]
close $file

set out [open [setting POWER_REPORT] w]
puts $out "level      [setting DESIGN_TOP]"
puts $out "stage      $stage"
puts $out "activity   [file tail [setting POWER_VCD]], zero delay"
set logic 0.0
foreach group {Sequential Combinational Clock Macro} {
  set value [expr {[group_total $text $group] * 1e3}]
  puts $out [format "%-14s %8.3f mW" [string tolower $group] $value]
  if {$group ne "Macro"} {
    set logic [expr {$logic + $value}]
  }
}
puts $out [format "%-14s %8.3f mW" logic $logic]
close $out
