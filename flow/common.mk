# ============================================================================
# common.mk -- kit and layout settings for both levels
# ============================================================================

# ----------------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------------

# GRADE names the part: empty for the base, 1100 for the 1.1 GHz grade
# (specification, section 14) and compact for the compact derivative at
# 1.05 GHz (section 16), whose floorplan settings flow/compact.mk holds.
# The SDCs take det_clk's period from DET_CLK_PERIOD_PS, in ps, and keep the
# base's 952 where it is empty. The 1.1 GHz grade sets 909 for every stage
# and check that reads an SDC.
ifeq ($(GRADE),)
export DET_CLK_PERIOD_PS =
else ifeq ($(GRADE),1100)
export DET_CLK_PERIOD_PS = 909
else ifeq ($(GRADE),compact)
export DET_CLK_PERIOD_PS =
else ifeq ($(GRADE),lp)
export DET_CLK_PERIOD_PS =
else
$(error GRADE=$(GRADE) names no part; the parts are empty (base), 1100, compact and lp)
endif

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

FLOW_HOME               ?= /opt/orfs/flow
export PLATFORM_DIR     ?= $(FLOW_HOME)/platforms/asap7
export ASAP7_USE_VT      = LVT SLVT RVT
export SLVT_LIMIT        = 32
export PLACE_SITE        = asap7sc7p5t
export TECH_LEF          = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF            = $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

LIB_DIR                  = $(PLATFORM_DIR)/lib/NLDM
cell_libs                = $(foreach vt,$(ASAP7_USE_VT),\
                             $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                             $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                             $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                             $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                             $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
export SLOW_LIB_FILES    = $(call cell_libs,SS)
export FAST_LIB_FILES    = $(call cell_libs,FF)
export TYPICAL_LIB_FILES = $(call cell_libs,TT)

MEMORIES                 = fakeram7_64x28 fakeram7_64x21 fakeram7_64x256
export MEMORY_LEF_FILES  = $(foreach ram,$(MEMORIES),$(PLATFORM_DIR)/lef/$(ram).lef)
export MEMORY_LIB_FILES  = $(foreach ram,$(MEMORIES),$(LIB_DIR)/$(ram).lib)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Flops without a scan twin, scan flops and clock gates other than the RTL's
# own stay out, as do latches and the platform's weak cells.
export DONT_USE_CELLS    = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL* \
                           ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
export SYNTH_EFFORT      = high
export SYNTH_LATE_DERATE = 1.10

# No weight on power, no power-priced layout and no recovery stage but in
# the low-power revision (flow/lp.mk)
export SYNTH_POWER          =
export SYNTH_ACTIVITY       =
export SYNTH_ACTIVITY_SCOPE =
export POWER_TEST_VCD       =
export POWER_TEST_SCOPE     =
export RECOVER_SETUP_FLOOR  =
export RECOVER_HOLD_FLOOR   =

# Synthesis reads the SDC at the level's own period. The grade's synthesis
# runs its clock 75 ps below the period, so that the forward loop arrives at
# about 784 ps and keeps what scan, wires and derating take after
# synthesis (specification, section 14).
export SYNTH_CLOCK_PERIOD_PS =
ifeq ($(GRADE),1100)
export SYNTH_CLOCK_PERIOD_PS = 834
endif

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export CORE_UTILIZATION  = 57
export TAP_CELL_NAME     = TAPCELL_ASAP7_75t_L
export TAP_DISTANCE      = 25

# Engine core in sites and rows, as 57% gave it at RTL freeze (specification
# section 10.1). It fixes the top's outline too.
export ENGINE_CORE_SITES = 2233 424
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.54

# The top: one row of engine tiles in lane order, with register channels
# north and south and the register port column west.
export N_ENGINES         = 4
export TOP_ASPECT_RATIO  = 4
export TOP_CORE_MARGIN   = 2.16
export NORTH_CHANNEL     = 5
export SOUTH_CHANNEL     = 5
export WEST_COLUMN       = 15

# Each engine's register, reset and scan pins face west, so their nets come
# down the gap from the channels. At 2.16 um the gap beside engine 0 gave
# 171 tracks for 176 nets, and global routing overflowed.
export TILE_GAP          = 4.32

# The top's own cells at its first placement (runs/005), 1,161 um2, with
# room for its clock tree and hold repair
export TOP_CELL_AREA     = 1300

# Room kept free beside each macro's pin edge for about five hold buffers
# per macro input, at half density.
export HOLD_BUF_CELL     = BUFx2_ASAP7_75t_L
export HOLD_BUFFERS      = 5
export HOLD_ROOM_DENSITY = 0.5

# ----------------------------------------------------------------------------
# Pins and routing
# ----------------------------------------------------------------------------

export IO_PLACER_H       = M4
export IO_PLACER_V       = M5
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

export SCAN_ENABLE       = scan_en
export SCAN_IN           = scan_in
export SCAN_OUT          = scan_out

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Layout may resize the scan flops that the scan stage swaps in.
export LAYOUT_DONT_USE_CELLS = $(filter-out SDF*,$(DONT_USE_CELLS))
# Delay cells that hold repair alone may use, though a pattern above bars
# them (flow/lp.mk)
export HOLD_DELAY_CELLS  =

export PLACE_DENSITY     = 0.62
export GPL_TIMING_DRIVEN = 1
export SETUP_SLACK_MARGIN = 0
export SLOW_CORNER       = SS
export FAST_CORNER       = FF
export TYPICAL_CORNER    = TT

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um, M5 has 19.
export CTS_WIRE_LAYER    = M5
export CTS_BUF_CELLS     = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_ROOT_BUF      = BUFx16f_ASAP7_75t_L
export CTS_MAX_SKEW      = 20
export CTS_CLUSTER_SIZE  = 24
export PORT_BUF_CELL     = BUFx2_ASAP7_75t_R

# Hold at the top reads 4 to 6 ps worse inside a block than alone.
export CTS_SETUP_MARGIN  = 10
export CTS_HOLD_MARGIN   = 10

# Stages from the tree on repair at both corners in one session.
export REPAIR_CORNERS    = $(SLOW_CORNER) $(FAST_CORNER)

# ----------------------------------------------------------------------------
# Routing and finish
# ----------------------------------------------------------------------------

export MIN_CLK_ROUTING_LAYER = M4
export ROUTE_ADJUSTMENT  = 0.25
export ROUTE_SETUP_MARGIN = 5
export ROUTE_HOLD_MARGIN = 5
export FILL_CELLS        = $(foreach vt,L SL R,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
export GDS_FILES         = $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export GDS_LAYER_TECH    = $(PLATFORM_DIR)/KLayout/asap7.lyt
export RCX_RULES         = $(PLATFORM_DIR)/rcx_patterns.rules
