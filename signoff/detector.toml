# ============================================================================
# detector.toml -- detector top level signoff configuration
# ============================================================================

include = "signoff/detector.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/detector/synth/synth.v"
def   = "build/flow/detector/8_place.def"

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
# Hardened engine and memories
# ----------------------------------------------------------------------------

[[macro]]
name = "engine"
lef  = "build/flow/engine/engine.lef"
lib  = { slow = "build/flow/engine/engine_SS.lib", fast = "build/flow/engine/engine_FF.lib", typical = "build/flow/engine/engine_TT.lib" }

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
from   = ["u_csr_det_domain.cross_ack*", "u_csr_det_domain.cross_idle*", "top_rst_n"]
reason = "acknowledge and idle levels of the handshake, and the det domain's reset state for PORT_STATUS, into reg_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_csr_reg_domain.cross_write*", "u_csr_reg_domain.cross_addr*", "u_csr_reg_domain.cross_wdata*"]
reason = "access held stable from before the request is raised until after the acknowledge is seen"

[[crossing]]
scheme = "qualified"
from   = ["u_csr_det_domain.cross_rdata*"]
reason = "read data held stable from before the acknowledge is raised until the next request"
