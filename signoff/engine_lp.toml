# ============================================================================
# engine_lp.toml -- engine partition signoff configuration, low-power revision
# ============================================================================

# The frozen base RTL at det_clk 0.952 ns in the base's tile, with the
# logic's workload power cut (specification, section 17). Everything but the
# limits, the design description and the folders is as in engine.toml.
include = "signoff/engine_lp.limits.toml"
design  = "designs/engine_lp.json"

[files]
synth = "build/flow_lp/engine/synth/synth.v"
def   = "build/flow_lp/engine/12_final.def"
gds   = "build/flow_lp/engine/engine.gds"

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
