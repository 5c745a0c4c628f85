# ============================================================================
# detector.toml -- detector top level signoff configuration
# ============================================================================

include = "signoff/detector.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/detector/synth/synth.v"
def   = "build/flow/detector/12_final.def"
gds   = "build/flow/detector/detector.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/detector.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/detector.sdc"]

# ----------------------------------------------------------------------------
# Port budgets beside the locked ones
# ----------------------------------------------------------------------------

# Scan ports
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.476]
output_ns = [0.0, 0.476]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4.0

# Clock and reset drivers
[[timing.port]]
name      = "*_clk"
modes     = ["func"]
driver    = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name      = "*_rst_n"
modes     = ["func"]
driver    = "BUFx4_ASAP7_75t_L"

# Shift mode keeps the functional budgets, which all lie at 0.4 ns or more.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4.0

# ----------------------------------------------------------------------------
# Supply bumps
# ----------------------------------------------------------------------------

# Bump sites every 43.2 um, two M9 strap pitches, in three rows, VDD and VSS
# on alternate sites. Each 16 um pad feeds its net's one M9 strap under it at
# five points along the pad.
[power]
sources.VDD = [
  ["M9", 30.36, 14.775], ["M9", 30.36, 18.525], ["M9", 30.36, 22.275], ["M9", 30.36, 26.025], ["M9", 30.36, 29.775],
  ["M9", 116.76, 14.775], ["M9", 116.76, 18.525], ["M9", 116.76, 22.275], ["M9", 116.76, 26.025], ["M9", 116.76, 29.775],
  ["M9", 203.16, 14.775], ["M9", 203.16, 18.525], ["M9", 203.16, 22.275], ["M9", 203.16, 26.025], ["M9", 203.16, 29.775],
  ["M9", 289.56, 14.775], ["M9", 289.56, 18.525], ["M9", 289.56, 22.275], ["M9", 289.56, 26.025], ["M9", 289.56, 29.775],
  ["M9", 375.96, 14.775], ["M9", 375.96, 18.525], ["M9", 375.96, 22.275], ["M9", 375.96, 26.025], ["M9", 375.96, 29.775],
  ["M9", 462.36, 14.775], ["M9", 462.36, 18.525], ["M9", 462.36, 22.275], ["M9", 462.36, 26.025], ["M9", 462.36, 29.775],
  ["M9", 73.56, 57.975], ["M9", 73.56, 61.725], ["M9", 73.56, 65.475], ["M9", 73.56, 69.225], ["M9", 73.56, 72.975],
  ["M9", 159.96, 57.975], ["M9", 159.96, 61.725], ["M9", 159.96, 65.475], ["M9", 159.96, 69.225], ["M9", 159.96, 72.975],
  ["M9", 246.36, 57.975], ["M9", 246.36, 61.725], ["M9", 246.36, 65.475], ["M9", 246.36, 69.225], ["M9", 246.36, 72.975],
  ["M9", 332.76, 57.975], ["M9", 332.76, 61.725], ["M9", 332.76, 65.475], ["M9", 332.76, 69.225], ["M9", 332.76, 72.975],
  ["M9", 419.16, 57.975], ["M9", 419.16, 61.725], ["M9", 419.16, 65.475], ["M9", 419.16, 69.225], ["M9", 419.16, 72.975],
  ["M9", 505.56, 57.975], ["M9", 505.56, 61.725], ["M9", 505.56, 65.475], ["M9", 505.56, 69.225], ["M9", 505.56, 72.975],
  ["M9", 30.36, 101.175], ["M9", 30.36, 104.925], ["M9", 30.36, 108.675], ["M9", 30.36, 112.425], ["M9", 30.36, 116.175],
  ["M9", 116.76, 101.175], ["M9", 116.76, 104.925], ["M9", 116.76, 108.675], ["M9", 116.76, 112.425], ["M9", 116.76, 116.175],
  ["M9", 203.16, 101.175], ["M9", 203.16, 104.925], ["M9", 203.16, 108.675], ["M9", 203.16, 112.425], ["M9", 203.16, 116.175],
  ["M9", 289.56, 101.175], ["M9", 289.56, 104.925], ["M9", 289.56, 108.675], ["M9", 289.56, 112.425], ["M9", 289.56, 116.175],
  ["M9", 375.96, 101.175], ["M9", 375.96, 104.925], ["M9", 375.96, 108.675], ["M9", 375.96, 112.425], ["M9", 375.96, 116.175],
  ["M9", 462.36, 101.175], ["M9", 462.36, 104.925], ["M9", 462.36, 108.675], ["M9", 462.36, 112.425], ["M9", 462.36, 116.175],
]
sources.VSS = [
  ["M9", 70.96, 14.775], ["M9", 70.96, 18.525], ["M9", 70.96, 22.275], ["M9", 70.96, 26.025], ["M9", 70.96, 29.775],
  ["M9", 157.36, 14.775], ["M9", 157.36, 18.525], ["M9", 157.36, 22.275], ["M9", 157.36, 26.025], ["M9", 157.36, 29.775],
  ["M9", 243.76, 14.775], ["M9", 243.76, 18.525], ["M9", 243.76, 22.275], ["M9", 243.76, 26.025], ["M9", 243.76, 29.775],
  ["M9", 330.16, 14.775], ["M9", 330.16, 18.525], ["M9", 330.16, 22.275], ["M9", 330.16, 26.025], ["M9", 330.16, 29.775],
  ["M9", 416.56, 14.775], ["M9", 416.56, 18.525], ["M9", 416.56, 22.275], ["M9", 416.56, 26.025], ["M9", 416.56, 29.775],
  ["M9", 502.96, 14.775], ["M9", 502.96, 18.525], ["M9", 502.96, 22.275], ["M9", 502.96, 26.025], ["M9", 502.96, 29.775],
  ["M9", 27.76, 57.975], ["M9", 27.76, 61.725], ["M9", 27.76, 65.475], ["M9", 27.76, 69.225], ["M9", 27.76, 72.975],
  ["M9", 114.16, 57.975], ["M9", 114.16, 61.725], ["M9", 114.16, 65.475], ["M9", 114.16, 69.225], ["M9", 114.16, 72.975],
  ["M9", 200.56, 57.975], ["M9", 200.56, 61.725], ["M9", 200.56, 65.475], ["M9", 200.56, 69.225], ["M9", 200.56, 72.975],
  ["M9", 286.96, 57.975], ["M9", 286.96, 61.725], ["M9", 286.96, 65.475], ["M9", 286.96, 69.225], ["M9", 286.96, 72.975],
  ["M9", 373.36, 57.975], ["M9", 373.36, 61.725], ["M9", 373.36, 65.475], ["M9", 373.36, 69.225], ["M9", 373.36, 72.975],
  ["M9", 459.76, 57.975], ["M9", 459.76, 61.725], ["M9", 459.76, 65.475], ["M9", 459.76, 69.225], ["M9", 459.76, 72.975],
  ["M9", 70.96, 101.175], ["M9", 70.96, 104.925], ["M9", 70.96, 108.675], ["M9", 70.96, 112.425], ["M9", 70.96, 116.175],
  ["M9", 157.36, 101.175], ["M9", 157.36, 104.925], ["M9", 157.36, 108.675], ["M9", 157.36, 112.425], ["M9", 157.36, 116.175],
  ["M9", 243.76, 101.175], ["M9", 243.76, 104.925], ["M9", 243.76, 108.675], ["M9", 243.76, 112.425], ["M9", 243.76, 116.175],
  ["M9", 330.16, 101.175], ["M9", 330.16, 104.925], ["M9", 330.16, 108.675], ["M9", 330.16, 112.425], ["M9", 330.16, 116.175],
  ["M9", 416.56, 101.175], ["M9", 416.56, 104.925], ["M9", 416.56, 108.675], ["M9", 416.56, 112.425], ["M9", 416.56, 116.175],
  ["M9", 502.96, 101.175], ["M9", 502.96, 104.925], ["M9", 502.96, 108.675], ["M9", 502.96, 112.425], ["M9", 502.96, 116.175],
]

# ----------------------------------------------------------------------------
# Hardened engine and memories
# ----------------------------------------------------------------------------

[[macro]]
name = "engine"
lef  = "build/flow/engine/engine.lef"
lib  = { slow = "build/flow/engine/engine_SS.lib", fast = "build/flow/engine/engine_FF.lib", typical = "build/flow/engine/engine_TT.lib" }
gds  = "build/flow/engine/engine.gds"
report = "build/pd2/so_engine/report.json"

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
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["det_rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "outside pins, asserted at any time and released through each domain's own two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["det_rst_n", "reg_rst_n"]
modes  = ["shift"]
reason = "the reset synchronizers stay out of the chains, so shift keeps the functional reset path"

[[crossing]]
scheme = "synchroniser"
from   = ["u_csr_reg_domain.cross_req*"]
reason = "request level of the four-phase register handshake into det_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_csr_det_domain.cross_ack*", "u_csr_det_domain.cross_idle*", "u_reset_tree.leaf*"]
reason = "acknowledge and idle levels of the handshake, and the det domain's released reset (a reset-tree leaf) for PORT_STATUS, into reg_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_csr_reg_domain.cross_write*", "u_csr_reg_domain.cross_addr*", "u_csr_reg_domain.cross_wdata*"]
reason = "access held stable from before the request is raised until after the acknowledge is seen"

[[crossing]]
scheme = "qualified"
from   = ["u_csr_det_domain.cross_rdata*"]
reason = "read data held stable from before the acknowledge is raised until the next request"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["smp_data[124]", "smp_data[125]", "smp_data[126]", "smp_data[127]"]
reason = "bits 15 to 12 of the beat-control field are reserved and ignored"

[[allow]]
what   = "unread_input"
names  = [
  "csr_wdata[6]", "csr_wdata[7]", "csr_wdata[8]", "csr_wdata[9]", "csr_wdata[10]", "csr_wdata[11]",
  "csr_wdata[12]", "csr_wdata[13]", "csr_wdata[14]", "csr_wdata[15]", "csr_wdata[16]",
  "csr_wdata[17]", "csr_wdata[18]", "csr_wdata[19]", "csr_wdata[20]", "csr_wdata[21]",
  "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]",
  "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]",
]
reason = "no register of the map has a writable bit above bit 5"
