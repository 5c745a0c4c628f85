# ============================================================================
# pins_engine.tcl -- engine ports by side
# ============================================================================

set middle [expr {$die_width / 2}]
set reach [expr {$die_width / 5}]

# Samples and step control north, over the sample memories
pin_region [concat [ports_like smp_word*] [ports_like ctl_*]] top \
  [expr {$middle - $reach}] [expr {$middle + $reach}]

# A priori and extrinsic LLR streams south
pin_region [concat [ports_like apr_word*] [ports_like ext_*]] bottom \
  [expr {$middle - $reach}] [expr {$middle + $reach}]

# Register port, clock, reset and scan inputs west
pin_region [concat [ports_like det_*] [ports_like cfg_*] [ports_like scan_en] [ports_like scan_in*]] left 0 $die_height

# Scan outputs go east. There they face the next engine's scan inputs across
# the gap between tiles, which keeps each chain's step between engines short.
pin_region [ports_like scan_out*] right 0 $die_height
