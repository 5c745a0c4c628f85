# ============================================================================
# engine.toml -- engine partition signoff configuration
# ============================================================================

include = "signoff/engine.limits.toml"
design  = "designs/engine.json"

[files]
synth = "build/flow/engine/synth/synth.v"
def   = "build/flow/engine/12_final.def"
gds   = "build/flow/engine/engine.gds"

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

# ----------------------------------------------------------------------------
# Register bus bits beyond the engine's registers
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = [
  "cfg_rdata[6]", "cfg_rdata[7]", "cfg_rdata[8]", "cfg_rdata[9]", "cfg_rdata[10]", "cfg_rdata[11]",
  "cfg_rdata[12]", "cfg_rdata[13]", "cfg_rdata[14]", "cfg_rdata[15]", "cfg_rdata[16]", "cfg_rdata[17]",
  "cfg_rdata[18]", "cfg_rdata[19]", "cfg_rdata[20]", "cfg_rdata[21]", "cfg_rdata[22]", "cfg_rdata[23]",
  "cfg_rdata[24]", "cfg_rdata[25]", "cfg_rdata[26]", "cfg_rdata[27]", "cfg_rdata[28]", "cfg_rdata[29]",
  "cfg_rdata[30]", "cfg_rdata[31]",
]
reason = "the engine's registers are 6 bits wide, and the upper bits of the 32-bit register bus read as zero"

[[allow]]
what   = "unread_input"
names  = [
  "cfg_wdata[6]", "cfg_wdata[7]", "cfg_wdata[8]", "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]",
  "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]",
  "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]",
  "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]",
  "cfg_wdata[30]", "cfg_wdata[31]",
]
reason = "the engine's registers are 6 bits wide, so the upper bits of the 32-bit register bus are not written"
