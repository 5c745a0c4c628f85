# ============================================================================
# engine.sdc -- engine partition timing, func and shift modes
# ============================================================================

# The mode comes from signoff's SIGNOFF_MODE or the flow's DET_SDC_MODE. The
# flow's own mode, layout, times func with scan_en left free, which lets
# repair see the shift paths for hold too.
set mode layout
foreach name {SIGNOFF_MODE DET_SDC_MODE} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    set mode $::env($name)
    break
  }
}
set with_drivers [expr {!([info exists ::env(DET_SDC_VIEWS)] && $::env(DET_SDC_VIEWS))}]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# det_clk
# ----------------------------------------------------------------------------

# det_clk's functional period in ps: the base's 952 unless a speed grade
# sets DET_CLK_PERIOD_PS before this file is read (specification, section
# 14). The port budgets below follow it.
set det_clk_period 952.0
if {[info exists ::env(DET_CLK_PERIOD_PS)] && $::env(DET_CLK_PERIOD_PS) ne ""} {
  if {![string is double -strict $::env(DET_CLK_PERIOD_PS)] || $::env(DET_CLK_PERIOD_PS) <= 0} {
    error "engine.sdc: DET_CLK_PERIOD_PS is not a period in ps: $::env(DET_CLK_PERIOD_PS)"
  }
  set det_clk_period [expr {double($::env(DET_CLK_PERIOD_PS))}]
}
set period [expr {$mode eq "shift" ? 10000.0 : $det_clk_period}]
create_clock -name det_clk -period $period [get_ports det_clk]
set_clock_uncertainty -setup 30 [get_clocks det_clk]
set_clock_uncertainty -hold 8 [get_clocks det_clk]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The macros have a typical view only and carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_*]

# ----------------------------------------------------------------------------
# Scan mode
# ----------------------------------------------------------------------------

# Each signoff mode holds scan_en. Func then never times the shift paths,
# and shift times only them.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
} else {
  # The flow's own mode leaves scan_en free but untimed. Both signoff modes
  # hold it, and the flow only needs its buffer tree for slew and load.
  set_false_path -from [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

if {$with_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

set at_clock [at_mean_arrival det_clk]

# Every input lands on a flop and every output leaves one. The engine and
# the top each take half of every port path.
set budget [expr {$period / 2}]

# ----------------------------------------------------------------------------
# Lane words, step control and reset from the top
# ----------------------------------------------------------------------------

set lane_in [get_ports {det_rst_n ctl_advance ctl_step[*] ctl_apr_err smp_word[*] apr_word[*]}]
set lane_out [get_ports {ext_word[*] ext_step[*] ext_strobe}]
set_input_delay {*}$at_clock -max $budget $lane_in
set_input_delay {*}$at_clock -min 0 $lane_in
set_output_delay {*}$at_clock -max $budget $lane_out
set_output_delay {*}$at_clock -min 0 $lane_out

# ----------------------------------------------------------------------------
# Register access
# ----------------------------------------------------------------------------

set config_in [get_ports {cfg_valid cfg_write cfg_sel cfg_addr[*] cfg_wdata[*]}]
set config_out [get_ports {cfg_rdata[*]}]
set_input_delay {*}$at_clock -max $budget $config_in
set_input_delay {*}$at_clock -min 0 $config_in
set_output_delay {*}$at_clock -max $budget $config_out
set_output_delay {*}$at_clock -min 0 $config_out

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_in [get_ports {scan_en scan_in[*]}]
set scan_out [get_ports {scan_out[*]}]
set_input_delay {*}$at_clock -max $budget $scan_in
set_input_delay {*}$at_clock -min 0 $scan_in
set_output_delay {*}$at_clock -max $budget $scan_out
set_output_delay {*}$at_clock -min 0 $scan_out
