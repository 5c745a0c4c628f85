# ============================================================================
# macros_engine.tcl -- engine tile macro arrangement
# ============================================================================

set spacing 1.08

# Upright rows along an edge, pins toward the middle. A turned memory brings
# its M4 pins onto the edge on a 0.048 um pitch between its own M4 rails,
# where no via or wire reaches them within the end-of-line rules.
proc row_facing_middle {insts y} {
  global middle_x spacing
  set half [expr {[llength $insts] / 2}]
  set master [[lindex $insts 0] getMaster]
  lassign [footprint $master R0] width height
  set room [hold_room [lindex $insts 0]]
  set step [expr {$width + $room + $spacing}]

  # West half mirrored, pins east
  set x [expr {$middle_x - $spacing / 2 - $room - $width}]
  foreach inst [lreverse [lrange $insts 0 $half-1]] {
    place_with_room $inst [snap $x 0.054] $y MY
    set x [expr {$x - $step}]
  }

  # East half upright, pins west
  set x [expr {$middle_x + $spacing / 2 + $room}]
  foreach inst [lrange $insts $half end] {
    place_with_room $inst [snap $x 0.054] $y R0
    set x [expr {$x + $step}]
  }
}

# Sample memories north
set samples [macros_of fakeram7_64x28]
lassign [footprint [[lindex $samples 0] getMaster] R0] width height
row_facing_middle $samples [snap_down [expr {$core_y1 - $height}] 0.27]

# A priori memories south
row_facing_middle [macros_of fakeram7_64x21] $core_y0

# Forward buffers facing the central column
lassign [macros_of fakeram7_64x256] west_buffer east_buffer
lassign [footprint [$west_buffer getMaster] R0] width height
set y [snap [expr {$middle_y - $height / 2}] 0.27]
place_with_room $west_buffer $core_x0 $y MY
place_with_room $east_buffer [snap_down [expr {$core_x1 - $width}] 0.054] $y R0
