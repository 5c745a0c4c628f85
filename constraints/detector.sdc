# ============================================================================
# detector.sdc -- detector top level timing, func and shift modes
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
# Clocks
# ----------------------------------------------------------------------------

# det_clk's functional period in ps: the base's 952 unless a speed grade
# sets DET_CLK_PERIOD_PS before this file is read (specification, section
# 14). The det_clk scan-port budgets and the crossing and reset bounds
# below follow it.
set det_clk_period 952.0
if {[info exists ::env(DET_CLK_PERIOD_PS)] && $::env(DET_CLK_PERIOD_PS) ne ""} {
  if {![string is double -strict $::env(DET_CLK_PERIOD_PS)] || $::env(DET_CLK_PERIOD_PS) <= 0} {
    error "detector.sdc: DET_CLK_PERIOD_PS is not a period in ps: $::env(DET_CLK_PERIOD_PS)"
  }
  set det_clk_period [expr {double($::env(DET_CLK_PERIOD_PS))}]
}
set det_period [expr {$mode eq "shift" ? 10000.0 : $det_clk_period}]
set reg_period [expr {$mode eq "shift" ? 10000.0 : 8000.0}]
create_clock -name det_clk -period $det_period [get_ports det_clk]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks {det_clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {det_clk reg_clk}]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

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

set det_clock [at_mean_arrival det_clk]
set reg_clock [at_mean_arrival reg_clk]

# ----------------------------------------------------------------------------
# det_clk: sample, a priori and extrinsic streams
# ----------------------------------------------------------------------------

set sample_in [get_ports {smp_valid smp_data[*]}]
set sample_out [get_ports smp_ready]
set_input_delay {*}$det_clock -max 400 $sample_in
set_input_delay {*}$det_clock -min 0 $sample_in
set_output_delay {*}$det_clock -max 400 $sample_out
set_output_delay {*}$det_clock -min 0 $sample_out

set apriori_in [get_ports {apr_valid apr_data[*] apr_step[*]}]
set apriori_out [get_ports apr_ready]
set_input_delay {*}$det_clock -max 450 $apriori_in
set_input_delay {*}$det_clock -min 0 $apriori_in
set_output_delay {*}$det_clock -max 450 $apriori_out
set_output_delay {*}$det_clock -min 0 $apriori_out

set extrinsic_in [get_ports ext_ready]
set extrinsic_out [get_ports {ext_valid ext_data[*] ext_step[*]}]
set_input_delay {*}$det_clock -max 450 $extrinsic_in
set_input_delay {*}$det_clock -min 0 $extrinsic_in
set_output_delay {*}$det_clock -max 450 $extrinsic_out
set_output_delay {*}$det_clock -min 0 $extrinsic_out

# ----------------------------------------------------------------------------
# det_clk: scan
# ----------------------------------------------------------------------------

set det_scan_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set det_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$det_clock -max [expr {$det_period / 2}] $det_scan_in
set_input_delay {*}$det_clock -min 0 $det_scan_in
set_output_delay {*}$det_clock -max [expr {$det_period / 2}] $det_scan_out
set_output_delay {*}$det_clock -min 0 $det_scan_out

# ----------------------------------------------------------------------------
# reg_clk: register port and scan
# ----------------------------------------------------------------------------

set register_in [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set register_out [get_ports {csr_ack csr_rdata[*]}]
set_input_delay {*}$reg_clock -max 4000 $register_in
set_input_delay {*}$reg_clock -min 0 $register_in
set_output_delay {*}$reg_clock -max 4000 $register_out
set_output_delay {*}$reg_clock -min 0 $register_out

set_input_delay {*}$reg_clock -max [expr {$reg_period / 2}] [get_ports {scan_in[4]}]
set_input_delay {*}$reg_clock -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$reg_clock -max [expr {$reg_period / 2}] [get_ports {scan_out[4]}]
set_output_delay {*}$reg_clock -min 0 [get_ports {scan_out[4]}]

# ----------------------------------------------------------------------------
# Crossings and asynchronous resets
# ----------------------------------------------------------------------------

# The register port crosses between the clocks through synchronizers and
# held data. Each direction is bounded to one det_clk period, the shorter.
set_max_delay -ignore_clock_latency $det_period -from [get_clocks reg_clk] -to [get_clocks det_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks det_clk]
set_max_delay -ignore_clock_latency $det_period -from [get_clocks det_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks det_clk] -to [get_clocks reg_clk]

# Each reset port reaches its own domain's reset synchronizer, and det_rst_n
# also the register port's det_clear at reg_clk. Each releases in step with
# its clock. Assertion is bounded to one period of the port's own clock.
set_max_delay -ignore_clock_latency $det_period -from [get_ports det_rst_n]
set_false_path -hold -from [get_ports det_rst_n]
set_max_delay -ignore_clock_latency $reg_period -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]
