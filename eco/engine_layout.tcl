# ============================================================================
# engine_layout.tcl -- suspension field patched into the routed engine
# ============================================================================

# Sourced by flow/eco_stage.tcl. Nets are found by the registers that drive
# them, and by the few decodes of the base netlist read back to its
# registers: u_config._042_ is the TRACK_CTRL write enable, _043_ its
# complement, _013_ the complement of a register read and
# u_forward.u_terms._0589_ the tracking gate. The reset released and the
# first-step flag reach their loads through buffers and inverters that
# placement and repair insert in their own order, so each is taken at one
# load pin and its other loads must trace back to the same driver. The
# reset is taken at its term in the read decode of rdata[0]. The flag is
# taken at a forward-unit load, not at the tracking gate, whose copy of the
# flag can lie behind two inverters and lies on the loop's critical path
# (runs/026).

set sdff SDFHx1_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Register unit: the field, written and read back
# ----------------------------------------------------------------------------

set write_enable   u_config._042_
set write_disable  u_config._043_
set released       [eco_traced_net u_config._051_/C {u_config._057_/A2 u_config._059_/A2 u_config._061_/A2}]
set no_read        u_config._013_

set neighbour [flop {u_config.track_en$_SDFFE_PP1P_}]
foreach bit {0 1 2} {
  set field [flop "u_config.suspend\[$bit\]\$_SDFFE_PP0P_"]
  set data_n [qn "u_config.wdata_q\[[expr {$bit + 1}]\]\$_DFF_P_"]
  eco_flop $field $sdff $neighbour eco_config_next_$bit eco_config_field_n_$bit

  set options [list A1 $data_n A2 $write_disable B1 eco_config_field_n_$bit B2 $write_enable Y eco_config_kept_$bit]
  if {$bit < 2} {
    eco_spare 1 OAI22x1_ASAP7_75t_R $options
    eco_spare 1 AND2x2_ASAP7_75t_R [list A eco_config_kept_$bit B $released Y eco_config_next_$bit]
  } else {
    eco_cell eco_config_mux_$bit OAI22x1_ASAP7_75t_R $neighbour $options
    eco_cell eco_config_reset_$bit AND2x2_ASAP7_75t_R $neighbour [list A eco_config_kept_$bit B $released Y eco_config_next_$bit]
  }
  set neighbour $field
}

# TRACK_CTRL reads the field in bits 3 to 1.
set anchor [flop {u_config.rdata[1]$_SDFFE_PP0P_}]
eco_cell eco_config_select NAND3xp33_ASAP7_75t_R $anchor [list A [qn {u_config.addr_q[0]$_DFF_P_}] \
  B [qn {u_config.addr_q[1]$_DFF_P_}] C $released Y eco_config_select_n]
eco_spare 1 OR2x2_ASAP7_75t_R [list A $no_read B eco_config_select_n Y eco_config_read_n]
foreach bit {0 1 2} {
  set register [flop "u_config.rdata\[[expr {$bit + 1}]\]\$_SDFFE_PP0P_"]
  set old [eco_pin_net $register D]
  eco_spare 1 NOR2x1_ASAP7_75t_R [list A eco_config_field_n_$bit B eco_config_read_n Y eco_config_term_$bit]
  eco_rewire $register D eco_config_read_$bit
  set options [list A $old B eco_config_term_$bit Y eco_config_read_$bit]
  if {$bit == 0} {
    eco_spare 1 OR2x2_ASAP7_75t_R $options
  } else {
    eco_cell eco_config_or_$bit OR2x2_ASAP7_75t_R $register $options
  }
}

# ----------------------------------------------------------------------------
# Window controller: three copies, taken at each window's first step
# ----------------------------------------------------------------------------

# pos == 0 from the low six bits of the controller's count
set count_n {}
foreach bit {0 1 2 3 4 5} {
  lappend count_n [qn "u_control.count\[$bit\]\$_SDFF_PP0_"]
}
eco_spare 2 NAND2x1_ASAP7_75t_R [list A [lindex $count_n 0] B [lindex $count_n 1] Y eco_control_low]
eco_spare 2 NAND2x1_ASAP7_75t_R [list A [lindex $count_n 2] B [lindex $count_n 3] Y eco_control_middle]
eco_spare 2 NAND2x1_ASAP7_75t_R [list A [lindex $count_n 4] B [lindex $count_n 5] Y eco_control_high]
eco_spare 2 OR2x2_ASAP7_75t_R [list A eco_control_low B eco_control_middle Y eco_control_lower]
eco_spare 2 OR2x2_ASAP7_75t_R [list A eco_control_lower B eco_control_high Y eco_control_hold]
eco_spare 2 INVx1_ASAP7_75t_R [list A eco_control_hold Y eco_control_take]

# Each copy loads its source when taken, else holds.
proc copy_flop {name source_n neighbour anchor index} {
  global sdff
  set options [list A1 $source_n A2 eco_control_hold B1 ${name}_n B2 eco_control_take Y ${name}_next]
  if {$index < 2} {
    eco_spare 2 OAI22x1_ASAP7_75t_R $options
  } else {
    eco_cell ${name}_mux OAI22x1_ASAP7_75t_R $anchor $options
  }
  eco_flop [flop [set ::register_$name]] $sdff $neighbour ${name}_next ${name}_n
}

set neighbour [flop {u_control.sector_track$_SDFFE_PP1P_}]
set index 0
foreach bit {0 1 2} {
  set ::register_eco_window_$bit "u_control.window_suspend\[$bit\]\$_DFFE_PP_"
  copy_flop eco_window_$bit eco_config_field_n_$bit $neighbour $neighbour $index
  set neighbour [flop [set ::register_eco_window_$bit]]
  incr index
}
foreach bit {0 1 2} {
  set ::register_eco_window_[expr {$bit + 3}] "u_control.window_suspend\[[expr {$bit + 3}]\]\$_DFFE_PP_"
  copy_flop eco_window_[expr {$bit + 3}] eco_window_${bit}_n $neighbour $neighbour $index
  set neighbour [flop [set ::register_eco_window_[expr {$bit + 3}]]]
  incr index
}

# The forward unit's copy stands beside the update gate.
set neighbour [flop {u_forward.track_enable$_SDFF_PP1_}]
foreach bit {0 1 2} {
  set ::register_eco_forward_$bit "u_control.forward_suspend\[$bit\]\$_DFFE_PP_"
  copy_flop eco_forward_$bit eco_window_[expr {$bit + 3}]_n $neighbour $neighbour $index
  set neighbour [flop [set ::register_eco_forward_$bit]]
  incr index
}

# ----------------------------------------------------------------------------
# Forward unit: suspension and the update gate
# ----------------------------------------------------------------------------

# suspend = first & (N != 0) | (fwd_step[5:3] < N), with N < count taken as
# the carry of N + ~count.
set step_n {}
foreach bit {3 4 5} {
  lappend step_n [qn "u_forward.fwd_step\[$bit\]\$_SDFF_PP0_"]
}
set first [eco_traced_net u_forward._16625_/A1 {u_forward.u_terms._1919_/A1 u_forward._17755_/A}]
foreach bit {0 1 2} {
  eco_spare 3 INVx1_ASAP7_75t_R [list A eco_forward_${bit}_n Y eco_field_$bit]
}
eco_spare 3 OR2x2_ASAP7_75t_R [list A eco_field_0 B eco_field_1 Y eco_field_low]
eco_spare 3 OR2x2_ASAP7_75t_R [list A eco_field_low B eco_field_2 Y eco_field_set]
eco_spare 3 AND2x2_ASAP7_75t_R [list A eco_field_0 B [lindex $step_n 0] Y eco_carry_0]
set anchor [flop {u_forward.track_enable$_SDFF_PP1_}]
eco_cell eco_forward_carry_1 MAJx2_ASAP7_75t_R $anchor [list A eco_field_1 B [lindex $step_n 1] C eco_carry_0 Y eco_carry_1]
eco_cell eco_forward_carry_2 MAJx2_ASAP7_75t_R $anchor [list A eco_field_2 B [lindex $step_n 2] C eco_carry_1 Y eco_early]
eco_spare 3 AO21x1_ASAP7_75t_R [list A1 $first A2 eco_field_set B eco_early Y eco_suspend]
eco_spare 3 INVx1_ASAP7_75t_R [list A eco_suspend Y eco_update]

# The tracking gate's driver moves to a new net behind the AND.
set gate u_forward.u_terms._0589_
eco_rewire u_forward.u_terms._1920_ Y eco_track_raw
eco_spare 3 AND2x2_ASAP7_75t_R [list A eco_track_raw B eco_update Y $gate]
