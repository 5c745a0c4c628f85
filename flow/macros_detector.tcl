# ============================================================================
# macros_detector.tcl -- engine tiles in one row, lane 0 west
# ============================================================================

proc step_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

set tiles [macros_of engine]
lassign [footprint [[lindex $tiles 0] getMaster] R0] width height

# Tiles go on steps of 0.432 um across and 2.16 um up. The site, the rows
# and the M2 to M5 track pitches divide both, which puts each engine's M4
# and M5 pins on the top's tracks.
set pitch [step_up [expr {$width + [setting TILE_GAP]}] 0.432]
set x [expr {$core_x0 + [step_up [setting WEST_COLUMN] 0.432]}]
set y [expr {$core_y0 + [snap [expr {$middle_y - $core_y0 - $height / 2}] 2.16]}]
foreach inst $tiles {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  $inst setPlacementStatus FIRM
  puts [format "tile %s at %.3f %.3f" [$inst getName] $x $y]
  set x [expr {$x + $pitch}]
}
