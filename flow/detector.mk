# ============================================================================
# detector.mk -- detector top level settings by stage
# ============================================================================

export DESIGN_TOP        = detector
export DESIGN_JSON       = $(if $(GRADE),designs/detector_$(GRADE).json,design.json)
export SDC_FILE          = constraints/detector.sdc

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export RESET_INPUTS      = det_rst_n reg_rst_n
export SYNTH_BLACKBOXES  = engine

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Four det_clk chains through the top's flops and every engine in lane order,
# and one reg_clk chain on index 4.
export SCAN_CHAINS       = det_clk:0,1,2,3 reg_clk:4

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Spare gates stand in the engines alone. The empty value also keeps the
# engine's settings out when a make for the engine calls this level.
export SPARE_UNITS         =
export SPARE_CELLS         =
export SPARE_TIE_CELL      =
export SPARE_CELLS_PER_TIE =

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The grade's top met setup by 4 ps in its own routed timing, and flat timing
# read its worst port paths 9 ps worse, with the capture clock earlier on the
# hand-off parasitics (runs/019). The compact top routed its ext_ready path
# at +6.0 ps, which sign-off read at -4.1 ps (runs/032). Their global-route
# repair keeps 20 ps in hand in place of 5.
ifneq ($(filter 1100 compact,$(GRADE)),)
export ROUTE_SETUP_MARGIN = 20
endif
