# ============================================================================
# grid_detector.tcl -- top rails, straps, M8 and M9 over the strip
# ============================================================================

# Standard cells in the channels and the west column
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0     -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0     -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -pitch 5.4  -offset 0.3   -spacing 0.072
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 2.16 -offset 0.513 -spacing 0.096
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 2.0   -spacing 0.16

# M8 and M9 carry power alone, so their straps are as wide as the deck
# allows at its 1 um spacing. M9 stays at 1.7 um, so that its 5.4 um pitch
# divides the 43.2 um bump grid and every pad lies over three straps of its
# net. The M8 offset puts straps of both nets over the channels.
add_pdn_stripe -grid core -layer M8 -width 2.0   -pitch 6.0  -offset 1.0   -spacing 1.0
add_pdn_stripe -grid core -layer M9 -width 1.7   -pitch 5.4  -offset 3.9   -spacing 1.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# Both cut pitches are wider than pdngen's own: V6 spacing fails without the
# first and the GDS wires check without the second.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Engine tiles: their M7 supply pins meet the M8 straps. The halo is one
# row high on the north and south edges. At 0.54 um the channel rail next to
# each tile lay on its edge, got no via to M5 and dropped 27 to 39 mV.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells engine -halo {0.54 0.27 0.54 0.27}
add_pdn_connect -grid tiles -layers {M7 M8}
