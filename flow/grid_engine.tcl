# ============================================================================
# grid_engine.tcl -- engine rails and straps up to M7 pins
# ============================================================================

# Standard cells
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0    -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0    -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -pitch 2.7  -offset 0.3  -spacing 0.072

# The M7 pins stand every 5.4 um. At 10.8 um two thirds of the top's drop
# lay along them, on the way from the M8 straps into the engine.
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 5.4  -offset 2.0  -spacing 0.16

# The offset fits a pair of M6 straps under the top row too. Without it the
# cells between the north memories reached the M7 pins through 5 um of M5.
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 5.4  -offset 0.07 -spacing 0.096

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Vias between M6 and M7 straps need a wider cut pitch than pdngen's own,
# or the V6 spacing rule fails.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# Sample and a priori memories: their own M5 and M6 over the M4 rails
define_pdn_grid -name small_memories -voltage_domains CORE -macro \
  -cells {fakeram7_64x28 fakeram7_64x21} -orient {R0 R180 MX MY} \
  -halo {0.54 0.54 0.54 0.54}

# Narrow M5 straps, densely. Over wider ones pdngen draws an M4 pad as tall
# as the 96 nm memory rail, which the deck flags as M4.W.3 since the GDS
# holds no memory layout to merge it with.
add_pdn_stripe -grid small_memories -layer M5 -width 0.12  -pitch 0.48 -offset 0.2 -spacing 0.072
add_pdn_stripe -grid small_memories -layer M6 -width 0.288 -pitch 1.62 -offset 0.2 -spacing 0.096
add_pdn_connect -grid small_memories -layers {M4 M5}
add_pdn_connect -grid small_memories -layers {M5 M6}
add_pdn_connect -grid small_memories -layers {M6 M7} -cut_pitch {0.078 0.078}

# Metric memories upright or mirrored: their M4 rails run across, M5 meets them
define_pdn_grid -name memories_upright -voltage_domains CORE -macro \
  -cells {fakeram7_64x256} -orient {R0 R180 MX MY} \
  -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid memories_upright -layers {M4 M5}

# Memories turned: their M4 rails run upright, so M6 crosses them
define_pdn_grid -name memories_turned -voltage_domains CORE -macro \
  -cells {fakeram7_64x256 fakeram7_64x28 fakeram7_64x21} -orient {R90 R270 MXR90 MYR90} \
  -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid memories_turned -layers {M4 M6}
