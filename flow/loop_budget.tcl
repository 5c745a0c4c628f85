# ============================================================================
# loop_budget.tcl -- forward loop paths of the synthesized engine
# ============================================================================

# Slow corner, ideal clock and no wires, as read for the loop's stage budget
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(MEMORY_LIB_FILES)] {
  read_liberty $lib
}
read_verilog $::env(SYNTH_NETLIST)
link_design engine
set ::env(DET_SDC_MODE) func
read_sdc constraints/engine.sdc

# Metric path and offset path of the merged compare-select
set state_flops {}
foreach pin [get_pins -hierarchical {u_forward*u_state*/CLK}] {
  lappend state_flops [get_cells -of_objects $pin]
}
set metric_flops {}
set offset_flops {}
foreach cell $state_flops {
  set name [get_full_name $cell]
  if {[string match {*u_state*metric*} $name]} {
    lappend metric_flops $cell
  } elseif {[string match {*u_state*offset*} $name] || [string match {*u_state*phase*} $name]} {
    lappend offset_flops $cell
  }
}
puts "state flops: [llength $state_flops], metric [llength $metric_flops], offset and phase [llength $offset_flops]"
if {[llength $metric_flops] == 0 || [llength $offset_flops] == 0} {
  error "loop_budget: no state flops found"
}

puts "\n=== metric path"
report_checks -from $state_flops -to $metric_flops -path_delay max -fields {fanout cap slew} -digits 1
puts "\n=== offset path"
report_checks -from $state_flops -to $offset_flops -path_delay max -fields {fanout cap slew} -digits 1
