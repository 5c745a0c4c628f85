# ============================================================================
# engine_1100.toml -- engine partition signoff configuration, 1.1 GHz grade
# ============================================================================

# The frozen base RTL laid out again at det_clk 0.909 ns in the base's tile
# (specification, section 14). Everything but the period, the half-period
# port budgets and the folders is as in engine.toml.
include = "signoff/engine_1100.limits.toml"
design  = "designs/engine_1100.json"

[files]
synth = "build/flow_1100/engine/synth/synth.v"
def   = "build/flow_1100/engine/12_final.def"
gds   = "build/flow_1100/engine/engine.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/engine.sdc"]
vars = { DET_CLK_PERIOD_PS = "909" }

[[mode]]
name = "shift"
sdc  = ["constraints/engine.sdc"]
vars = { DET_CLK_PERIOD_PS = "909" }

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every input lands on a flop and every output leaves one, so the engine
# takes half the period, 0.4545 ns, on each port path and the top the
# other half.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.4545]
output_ns = [0.0, 0.4545]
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
