# ============================================================================
# macros_engine.tcl -- engine tile macro arrangement
# ============================================================================

set spacing 1.08

# Sample memories north, pins down
set samples [macros_of fakeram7_64x28]
lassign [footprint [[lindex $samples 0] getMaster] R90] width height
set row [expr {[llength $samples] * $width + ([llength $samples] - 1) * $spacing}]
set x [snap [expr {$middle_x - $row / 2}] 0.054]
set y [snap_down [expr {$core_y1 - $height}] 0.27]
foreach inst $samples {
  place_with_room $inst $x $y R90
  set x [expr {$x + $width + $spacing}]
}

# A priori memories south, pins up
set priors [macros_of fakeram7_64x21]
lassign [footprint [[lindex $priors 0] getMaster] R270] width height
set row [expr {[llength $priors] * $width + ([llength $priors] - 1) * $spacing}]
set x [snap [expr {$middle_x - $row / 2}] 0.054]
set y $core_y0
foreach inst $priors {
  place_with_room $inst $x $y R270
  set x [expr {$x + $width + $spacing}]
}

# Forward buffers facing the central column
lassign [macros_of fakeram7_64x256] west_buffer east_buffer
lassign [footprint [$west_buffer getMaster] R0] width height
set y [snap [expr {$middle_y - $height / 2}] 0.27]
place_with_room $west_buffer $core_x0 $y MY
place_with_room $east_buffer [snap_down [expr {$core_x1 - $width}] 0.054] $y R0
