# ============================================================================
# detector_eco.toml -- detector top level signoff, ECO revision
# ============================================================================

include = "signoff/detector.limits.toml"
name    = "detector_eco"
design  = "eco/design.json"

[files]
synth = "build/flow/detector/synth/synth.v"
def   = "build/eco/flow/detector/12_final.def"
gds   = "build/eco/flow/detector/detector.gds"

# ----------------------------------------------------------------------------
# Against the base revision
# ----------------------------------------------------------------------------

# The top's layout is the base's own DEF, which frozen cannot take as its
# start. It compares the netlist against the base's hand-off netlist, and
# make eco-count checks that the top's DEF is the base's byte for byte.
[frozen]
start  = "build/flow/detector/handoff/detector.v"
keep   = ["ports", "netlist", "clock_tree"]
reason = "the ECO changes only the engine partition"

# Four engines of the ECO revision and the top's own changes: engine_eco
# holds each engine to 75 added or moved instances, and the top adds none.
[[goal]]
figure = "eco_top_instances"
value  = "cells_added + cells_removed"
max    = 0
