# ============================================================================
# synth.tcl -- gatesyn script for the engine and the detector
# ============================================================================

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return [string trim $::env($name)]
  }
  return $default
}

set top [setting DESIGN_TOP]
set out [setting SYNTH_DIR]
file mkdir $out

set_thread_count [setting THREADS 1]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

read_liberty -dont_use [setting DONT_USE_CELLS] {*}[setting LIB_FILES] {*}[setting MACRO_LIB_FILES]
read_lef [setting TECH_LEF] {*}[setting SC_LEF] {*}[setting MACRO_LEF_FILES]
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_port_buffer -none

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

set files {}
set list [open [setting FILE_LIST] r]
foreach line [split [read $list] "\n"] {
  if {[string trim $line] ne ""} {
    lappend files [string trim $line]
  }
}
close $list

set options [list -top $top -ignore_assertions]
foreach module [setting SYNTH_BLACKBOXES] {
  lappend options -blackbox $module
}
foreach folder [setting INCLUDE_DIRS] {
  lappend options -include $folder
}
read_rtl {*}$options {*}$files

# ----------------------------------------------------------------------------
# Registers and hierarchy
# ----------------------------------------------------------------------------

# Signoff pairs the layout's registers with the RTL's by name, so no register
# is dropped, merged or inverted, even where it is constant or a twin.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs [setting RESET_INPUTS]

# Keeping every module but optimising across it leaves each cell in its unit,
# which the cell count by unit needs.
set_keep_hierarchy -all -across

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# A speed grade may run synthesis's clock below its period.
set ::env(DET_SDC_MODE) layout
if {[setting SYNTH_CLOCK_PERIOD_PS] ne ""} {
  set ::env(DET_CLK_PERIOD_PS) [setting SYNTH_CLOCK_PERIOD_PS]
}
read_sdc -read_dir /opt/signoff [setting SDC_FILE]

# Synthesis sees a late derate above the layout's, which leaves room for
# what placement and the clock tree lose.
set_timing_derate -late -cell_delay [setting SYNTH_LATE_DERATE 1.10]

# Clock gates of the RTL stay, also those that look always open.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_dont_touch $gates
}

# ----------------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------------

# A weight on power, with the workload's port activity where it is given
# (the low-power revision; empty for every other part). The weight would
# also gate register clocks, which the revision keeps as the base has them.
set power_options {}
if {[setting SYNTH_POWER] ne ""} {
  set_clock_gating -off
  if {[setting SYNTH_ACTIVITY] ne ""} {
    read_activity -scope [setting SYNTH_ACTIVITY_SCOPE] [setting SYNTH_ACTIVITY]
  }
  lappend power_options -power [setting SYNTH_POWER]
}

# The stages guide the equivalence check and leave the netlist as it is.
file delete -force $out/stages
synthesize -effort [setting SYNTH_EFFORT medium] -stages $out/stages {*}$power_options

report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage > $out/cells_by_unit.txt
report_cell_usage -flat > $out/cells.txt
write_register_record -flat $out/registers.tsv
write_netlist -flat -paths $out/synth.v
