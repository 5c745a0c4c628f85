# ============================================================================
# macros.tcl -- macro placement, hold room and taps
# ============================================================================

source flow/open.tcl

set block [ord::get_db_block]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc database_units {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Instances of one master by name
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

# Width and height in one orientation
proc footprint {master orientation} {
  set width [microns [$master getWidth]]
  set height [microns [$master getHeight]]
  if {[string match *90 $orientation] || [string match *270 $orientation]} {
    return [list $height $width]
  }
  return [list $width $height]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set middle_x [expr {($core_x0 + $core_x1) / 2}]
set middle_y [expr {($core_y0 + $core_y1) / 2}]

# ----------------------------------------------------------------------------
# Hold room
# ----------------------------------------------------------------------------

# Side that the pin edge, the master's left edge, faces
set pin_edge [dict create R0 west MY east R90 south R270 north]

set hold_buffer [[ord::get_db] findMaster [setting HOLD_BUF_CELL]]
set hold_buffer_area [expr {[microns [$hold_buffer getWidth]] * [microns [$hold_buffer getHeight]]}]

# Depth for HOLD_BUFFERS buffers on every data input
proc hold_room {inst} {
  global hold_buffer_area
  set master [$inst getMaster]
  set inputs 0
  foreach term [$master getMTerms] {
    if {[$term getIoType] eq "INPUT" && [$term getSigType] in {SIGNAL CLOCK} && [$term getName] ne "clk"} {
      incr inputs
    }
  }
  set edge [microns [$master getHeight]]
  return [expr {[setting HOLD_BUFFERS] * $inputs * $hold_buffer_area / ([setting HOLD_ROOM_DENSITY] * $edge)}]
}

# The room is a soft blockage. Global placement keeps logic out of it, and
# the later hold repair can still put its buffers there.
proc place_with_room {inst x y orientation} {
  global pin_edge
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM

  # place_macro may move a macro onto its pin grid, so the room is drawn
  # from where it ended up.
  set box [$inst getBBox]
  set left [microns [$box xMin]]
  set bottom [microns [$box yMin]]
  set right [microns [$box xMax]]
  set top [microns [$box yMax]]
  set depth [hold_room $inst]
  switch [dict get $pin_edge $orientation] {
    west  { set room [list [expr {$left - $depth}] $bottom $left $top] }
    east  { set room [list $right $bottom [expr {$right + $depth}] $top] }
    south { set room [list $left [expr {$bottom - $depth}] $right $bottom] }
    north { set room [list $left $top $right [expr {$top + $depth}]] }
  }
  set blockage [odb::dbBlockage_create [ord::get_db_block] {*}[lmap value $room {database_units $value}]]
  $blockage setSoft
  puts [format "macro %s %s at %.3f %.3f, hold room %.2f um on the %s" \
    [$inst getName] $orientation $left $bottom $depth [dict get $pin_edge $orientation]]
}

# ----------------------------------------------------------------------------
# Arrangement
# ----------------------------------------------------------------------------

source flow/macros_[setting DESIGN_TOP].tcl

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

cut_rows -halo_width_x [setting MACRO_ROWS_HALO_X] -halo_width_y [setting MACRO_ROWS_HALO_Y]
tapcell -distance [setting TAP_DISTANCE] \
  -tapcell_master [setting TAP_CELL_NAME] \
  -endcap_master [setting TAP_CELL_NAME] \
  -halo_width_x [setting MACRO_ROWS_HALO_X] \
  -halo_width_y [setting MACRO_ROWS_HALO_Y]

save_stage 2_macros
