# ============================================================================
# detector_1100b_port.toml -- revision B's register port, bench and mutants
# ============================================================================

# Function checks of revision B with every module below the top but
# csr_reg_domain kept as written, so that the mutants fall in the module that
# the revision changes. The top cannot be kept, and its few assignments share
# the draw. Layout, timing and goals are detector_1100b.toml's.
include = "signoff/detector_1100.limits.toml"
design  = "revb/design.json"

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
# Reset window, port drop, register map and reset pulse benches
# ----------------------------------------------------------------------------

[[extra_bench]]
top      = "reset_window_tb"
files    = ["tb/detector_tb_pkg.sv", "tb/reset_window_tb.sv"]
plusargs = ["+revision=b"]

[[extra_bench]]
top      = "port_drop_tb"
files    = ["tb/detector_tb_pkg.sv", "tb/port_drop_tb.sv"]
plusargs = ["+revision=b"]

[[extra_bench]]
top      = "register_map_tb"
files    = ["tb/detector_tb_pkg.sv", "tb/register_map_tb.sv"]
plusargs = ["+revision=b"]

[[extra_bench]]
top      = "reset_pulse_tb"
files    = ["tb/detector_tb_pkg.sv", "tb/reset_pulse_tb.sv"]
plusargs = ["+revision=b"]

# ----------------------------------------------------------------------------
# Modules kept as written
# ----------------------------------------------------------------------------

# The engine stands as one macro instance here, so keeping it keeps its
# own modules and memories as well.

[[mutants.keep]]
module = "csr_det_domain"
reason = "unchanged in revision B; the base's configurations draw over it"

[[mutants.keep]]
module = "reset_tree"
reason = "unchanged in revision B; the base's configurations draw over it"

[[mutants.keep]]
module = "reset_sync"
reason = "unchanged in revision B; the base's configurations draw over it"

[[mutants.keep]]
module = "sync_bit"
reason = "the port's synchronizers, unchanged in revision B; the base's configurations draw over them"

[[mutants.keep]]
module = "skid_buffer"
reason = "unchanged in revision B; the base's configurations draw over it"

[[mutants.keep]]
module = "advance_control"
reason = "unchanged in revision B; the base's configurations draw over it"

[[mutants.keep]]
module = "sample_distributor"
reason = "unchanged in revision B; the base's configurations draw over it"

[[mutants.keep]]
module = "apriori_distributor"
reason = "unchanged in revision B; the base's configurations draw over it"

[[mutants.keep]]
module = "llr_merge"
reason = "unchanged in revision B; the base's configurations draw over it"

[[mutants.keep]]
module = "extrinsic_fifo"
reason = "unchanged in revision B; the base's configurations draw over it"

[[mutants.keep]]
module = "engine"
reason = "the grade's engine with its clock gate and memories, unchanged in revision B; engine_1100.toml draws over it"
