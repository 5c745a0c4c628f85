# ============================================================================
# open.tcl -- kit, design and constraints for one layout stage
# ============================================================================

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return [string trim $::env($name)]
  }
  return $default
}

proc save_stage {name} {
  set folder [setting RESULTS_DIR]
  write_db $folder/$name.odb
  write_def $folder/$name.def
}

set_thread_count [setting NUM_CORES 1]

# ----------------------------------------------------------------------------
# Kit and macros
# ----------------------------------------------------------------------------

read_lef [setting TECH_LEF]
foreach lef [concat [setting SC_LEF] [setting MEMORY_LEF_FILES] [setting BLOCK_LEF_FILES]] {
  read_lef $lef
}

set roles [dict create [setting SLOW_CORNER] SLOW [setting FAST_CORNER] FAST [setting TYPICAL_CORNER] TYPICAL]
set corner [setting CORNER [setting SLOW_CORNER]]
set role [dict get $roles $corner]

# Stages after the tree time several corners at once; the others one.
if {[setting CORNERS] ne ""} {
  define_corners {*}[setting CORNERS]
  foreach name [setting CORNERS] {
    set kind [dict get $roles $name]
    foreach lib [concat [setting ${kind}_LIB_FILES] [setting MEMORY_LIB_FILES] [setting BLOCK_${kind}_LIB_FILES]] {
      read_liberty -corner $name $lib
    }
  }
} else {
  foreach lib [concat [setting ${role}_LIB_FILES] [setting MEMORY_LIB_FILES] [setting BLOCK_${role}_LIB_FILES]] {
    read_liberty $lib
  }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

if {[setting INPUT_DB] ne ""} {
  read_db [setting INPUT_DB]
} else {
  read_verilog [setting NETLIST]
  link_design [setting DESIGN_TOP]
}

# Constraints
set ::env(DET_SDC_MODE) [setting DET_SDC_MODE layout]
read_sdc [setting SDC_FILE]

# Wire parasitics
source [setting PLATFORM_DIR]/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Cells and layers for repair
set_dont_use [setting LAYOUT_DONT_USE_CELLS]

# Delay cells that hold repair alone may use (HOLD_DELAY_CELLS, the
# low-power revision): hold_cells 1 before repair_timing -hold, 0 after.
proc hold_cells {on} {
  set cells [setting HOLD_DELAY_CELLS]
  if {$cells eq ""} {
    return
  }
  if {$on} {
    unset_dont_use [get_lib_cells $cells]
  } else {
    set_dont_use [get_lib_cells $cells]
  }
}
if {[llength [[ord::get_db_block] getTrackGrids]]} {
  set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]
}

# The low-power revision has placement and repair price the workload's
# power, played from its port activity (specification, section 17.2).
if {[setting POWER_TEST_VCD] ne ""} {
  set_power_test -input_vcd [setting POWER_TEST_VCD] -scope [setting POWER_TEST_SCOPE]
}
