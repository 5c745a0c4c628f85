# ============================================================================
# grid_engine.tcl -- engine rails and straps up to M7 pins
# ============================================================================

# Standard cells
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Vias between M6 and M7 straps need a wider cut pitch than pdngen's own,
# or the V6 spacing rule fails.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# Memories upright or mirrored: their M4 rails run across, M5 meets them
define_pdn_grid -name memories_upright -voltage_domains CORE -macro \
  -cells {fakeram7_64x256 fakeram7_64x28 fakeram7_64x21} -orient {R0 R180 MX MY} \
  -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid memories_upright -layers {M4 M5}

# Memories turned: their M4 rails run upright, so M6 crosses them
define_pdn_grid -name memories_turned -voltage_domains CORE -macro \
  -cells {fakeram7_64x256 fakeram7_64x28 fakeram7_64x21} -orient {R90 R270 MXR90 MYR90} \
  -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid memories_turned -layers {M4 M6}
