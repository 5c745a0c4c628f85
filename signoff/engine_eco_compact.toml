# ============================================================================
# engine_eco_compact.toml -- engine partition signoff, ECO revision, compact
# ============================================================================

# The ECO revision's patch on the compact derivative's routed engine
# (specification, section 16.6). Everything but the limits, the design
# description and the folders is as in engine_eco.toml.
include = "signoff/engine_compact.limits.toml"
name    = "engine_eco_compact"
design  = "eco/designs/engine_compact.json"

[files]
synth = "build/eco/flow_compact/engine/synth/synth.v"
def   = "build/eco/flow_compact/engine/12_final.def"
gds   = "build/eco/flow_compact/engine/engine.gds"

# ----------------------------------------------------------------------------
# Against the compact derivative
# ----------------------------------------------------------------------------

# The patch adds its cells, and any hold buffers, in free sites and takes
# over spare gates, so no cell of the compact engine moves. Its twelve
# flops are new sinks of existing clock leaves.
[frozen]
start  = "build/flow_compact/engine/12_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_config.suspend*", "u_control.window_suspend*", "u_control.forward_suspend*"]
reason = "the field's twelve flops join existing clock leaves of det_clk"

# Four engines of at most 75 added or moved instances, hold buffers
# included, stay within the detector's 300.
[[goal]]
figure = "eco_instances"
value  = "cells_added + cells_moved"
max    = 75

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/engine.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/engine.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every input lands on a flop and every output leaves one, so the engine
# takes half the period on each port path and the top the other half.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.476]
output_ns = [0.0, 0.476]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4.0

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x28"
model = ["macros/fakeram7_64x28.sv"]

[[macro]]
name  = "fakeram7_64x21"
model = ["macros/fakeram7_64x21.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops become scan flops after the floorplan and are stitched into chains after global placement"
