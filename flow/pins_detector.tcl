# ============================================================================
# pins_detector.tcl -- detector ports by side, lanes over their engines
# ============================================================================

# Tile spans along the edge, lane 0 west
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "engine"} {
    lappend tiles [list [$inst getName] $inst]
  }
}
set spans {}
foreach pair [lsort -dictionary -index 0 $tiles] {
  set box [[lindex $pair 1] getBBox]
  lappend spans [list [microns [$box xMin]] [microns [$box xMax]]]
}

# Middle of each edge for handshakes, beat control and step indices
set middle [expr {$die_width / 2}]
set centre 12.0
set centre_from [expr {$middle - $centre / 2}]
set centre_to [expr {$middle + $centre / 2}]

# Lane span without the middle of the edge
proc lane_region {names edge span} {
  global centre_from centre_to
  lassign $span from to
  if {$from < $centre_from && $to > $centre_from} {
    set to [expr {min($to, $centre_from)}]
  }
  if {$from < $centre_to && $to > $centre_to} {
    set from [expr {max($from, $centre_to)}]
  }
  pin_region $names $edge $from $to
}

# North: sample lanes over their engines
for {set lane 0} {$lane < [setting N_ENGINES]} {incr lane} {
  lane_region [bits smp_data [expr {28 * $lane}] [expr {28 * $lane + 27}]] top [lindex $spans $lane]
}
pin_region [concat [bits smp_data 112 127] smp_valid smp_ready] top $centre_from $centre_to

# South: a priori and extrinsic lanes under their engines
for {set lane 0} {$lane < [setting N_ENGINES]} {incr lane} {
  set low [expr {16 * $lane}]
  set high [expr {16 * $lane + 15}]
  lane_region [concat [bits apr_data $low $high] [bits ext_data $low $high]] bottom [lindex $spans $lane]
}
pin_region [concat apr_valid apr_ready [ports_like apr_step*] ext_valid ext_ready [ports_like ext_step*]] bottom \
  $centre_from $centre_to

# West: register port, clocks, resets and scan
pin_region [concat [ports_like *_clk] [ports_like *_rst_n] [ports_like csr_*] [ports_like scan_*]] left 0 $die_height
