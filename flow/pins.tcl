# ============================================================================
# pins.tcl -- port placement by side
# ============================================================================

source flow/open.tcl

set block [ord::get_db_block]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Port bits matching a pattern
proc ports_like {pattern} {
  set found {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$term getName]]} {
      lappend found [$term getName]
    }
  }
  return [lsort -dictionary $found]
}

# Bus bits, low to high
proc bits {bus low high} {
  set found {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend found "$bus\[$bit\]"
  }
  return $found
}

proc pin_region {names edge from to} {
  set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $edge $from $to]
}

set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]

source flow/pins_[setting DESIGN_TOP].tcl

place_pins -hor_layers [setting IO_PLACER_H] -ver_layers [setting IO_PLACER_V] -corner_avoidance 1.08

save_stage 3_pins
