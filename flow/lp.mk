# ============================================================================
# lp.mk -- the low-power revision's settings, over common.mk's
# ============================================================================

# The base revision's frozen RTL, constraints, outline, tile, pins, macros
# and grid at 1.05 GHz, with the logic's workload power cut (specification,
# section 17). Included after the level's settings when GRADE=lp; each value
# here replaces the base's and says why.

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# A weight on power, judged on the workload's port activity (flow/power.mk).
# At placement, with the workload played through both netlists, weights of
# 5, 20, 50 and 200 gave 1.8, 3.3, 3.0 and 3.9% less logic power than the
# base's synthesis, and 200 missed the clock by 258 ps in synthesis; routed
# and signed off, 20 gave no less than 5 (runs/028). The largest sums kept
# their forms, and the weight's figure counts glitches.
export SYNTH_POWER          = 5
export SYNTH_ACTIVITY       = $(POWER_VCD)
export SYNTH_ACTIVITY_SCOPE = $(POWER_SCOPE)

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------

# Placement and every repair price the workload's power, glitches included
# (flow/open.tcl): wires hold 2.9 of the base engine's 19.9 mW of logic.
export POWER_TEST_VCD       = $(POWER_VCD)
export POWER_TEST_SCOPE     = $(POWER_SCOPE)

# Hold repair may use the kit's delay cells, which the base's pattern *xp*
# bars with the weak cells: HB1xp67 has 0.34 fF of input against BUFx2's
# 0.58 for as much delay at FF, and the larger ones give more delay a cell
# on the memories' inputs (runs/028). Other repairs keep them barred: let
# loose, they became port and repair buffers and cost the top 48 ps.
export HOLD_DELAY_CELLS     = HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*

# ----------------------------------------------------------------------------
# Recovery on the routed database
# ----------------------------------------------------------------------------

# Flops to their smallest drive and threshold swaps down to these floors in
# ps (flow/recover.tcl), as the router times them. Flat timing reads about
# 4 ps below the engine and must stay at +18 ps or more (K1); a floor of
# 22 left sign-off's engine slack at +19.7 ps, 25 at +26.3 (runs/028).
export RECOVER_SETUP_FLOOR  = 25
export RECOVER_HOLD_FLOOR   = 2

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

# Flat timing in func mode at SS keeps +18 ps for a later ECO (K1): the
# compact ECO's patch took 13.7 ps of its engine (runs/026).
FLAT_SETUP_FLOOR = 18
