# ============================================================================
# engine.mk -- engine partition settings by stage
# ============================================================================

export DESIGN_TOP        = engine
export DESIGN_JSON       = designs/engine$(if $(GRADE),_$(GRADE)).json
export SDC_FILE          = constraints/engine.sdc

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export RESET_INPUTS      = det_rst_n
export SYNTH_BLACKBOXES  =

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export CORE_MARGIN       = 1.08

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chains by clock port: four det_clk chains on scan_in[3:0].
export SCAN_CHAINS       = det_clk:0,1,2,3

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Spare gates beside the register unit and the forward unit's branch terms,
# where the suspend field of TRACK_CTRL and its update gate will go.
export SPARE_UNITS         = u_config u_control u_forward.u_terms
export SPARE_CELLS         = $(foreach cell,INVx1 INVx1 INVx1 INVx1 NAND2x1 NAND2x1 NAND2x1 NAND2x1 \
                               NOR2x1 NOR2x1 NOR2x1 NOR2x1 AND2x2 AND2x2 OR2x2 OR2x2 XOR2x2 XOR2x2 \
                               AO21x1 AO21x1 OAI22x1 OAI22x1 AO221x1 AO221x1,$(cell)_ASAP7_75t_R)
export SPARE_TIE_CELL      = TIELOx1_ASAP7_75t_R
export SPARE_CELLS_PER_TIE = 6
