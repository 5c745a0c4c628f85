# ============================================================================
# handoff.tcl -- netlists, parasitics and constraints of a finished level
# ============================================================================

set ::clock_tree_built 1
source flow/open.tcl

set top [setting DESIGN_TOP]
set folder [setting RESULTS_DIR]/handoff
file mkdir $folder

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# Fillers, taps and decaps carry no logic and stay out of both netlists.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $folder/$top.v
write_verilog -include_pwr_gnd -remove_cells $physical $folder/${top}_power.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The rules hold a single model, so one extraction serves every corner.
extract_parasitics -ext_model_file [setting RCX_RULES]
foreach name [list [setting SLOW_CORNER] [setting FAST_CORNER] [setting TYPICAL_CORNER]] {
  write_spef $folder/${top}_$name.spef
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The port delays count from the mean arrival of the routed tree, so the
# SDC is read again once the timer sees the wires. Shift mode comes second
# as a mode of its own.
read_spef $folder/${top}_$corner.spef
set ::env(DET_SDC_MODE) func
read_sdc [setting SDC_FILE]
write_sdc -digits 6 $folder/${top}_func.sdc

set_mode shift
set ::env(DET_SDC_MODE) shift
read_sdc [setting SDC_FILE]
write_sdc -digits 6 -mode shift $folder/${top}_shift.sdc
