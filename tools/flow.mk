# ============================================================================
# flow.mk -- recipes that run gatesyn and laypnr stage by stage
# ============================================================================

SYNTHESIZE      = gatesyn tools/synth.tcl
LAYOUT          = laypnr -exit
STAGE           = python3 flow/stage.py

RESULTS_DIR    := $(BUILD)/$(LEVEL)
SYNTH_DIR      := $(RESULTS_DIR)/synth
export RESULTS_DIR SYNTH_DIR
export NUM_CORES = $(THREADS)
export THREADS

# The engine's views, which the top reads as a hardened block
ENGINE_DIR      = $(BUILD)/engine
ENGINE_VIEWS    = $(ENGINE_DIR)/engine.lef $(foreach corner,$(SLOW_CORNER) $(FAST_CORNER) $(TYPICAL_CORNER),$(ENGINE_DIR)/engine_$(corner).lib)
ifeq ($(LEVEL),detector)
export BLOCK_LEF_FILES      = $(ENGINE_DIR)/engine.lef
export BLOCK_SLOW_LIB_FILES = $(ENGINE_DIR)/engine_$(SLOW_CORNER).lib
export BLOCK_FAST_LIB_FILES = $(ENGINE_DIR)/engine_$(FAST_CORNER).lib
export BLOCK_TYPICAL_LIB_FILES = $(ENGINE_DIR)/engine_$(TYPICAL_CORNER).lib
BLOCK_VIEWS     = $(ENGINE_VIEWS)
BLOCK_STAGES    = engine_views
else
export BLOCK_LEF_FILES =
export BLOCK_SLOW_LIB_FILES =
export BLOCK_FAST_LIB_FILES =
export BLOCK_TYPICAL_LIB_FILES =
endif

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export DESIGN_FILES := $(shell python3 flow/design_files.py $(DESIGN_JSON))
export FILE_LIST     = $(SYNTH_DIR)/files.f
export LIB_FILES     = $(SLOW_LIB_FILES)
export MACRO_LIB_FILES = $(MEMORY_LIB_FILES) $(BLOCK_SLOW_LIB_FILES)
export MACRO_LEF_FILES = $(MEMORY_LEF_FILES) $(BLOCK_LEF_FILES)

SYNTH_SETTINGS  = DESIGN_TOP DESIGN_FILES LIB_FILES DONT_USE_CELLS RESET_INPUTS SYNTH_BLACKBOXES \
                  SYNTH_EFFORT SYNTH_LATE_DERATE TECH_LEF SC_LEF DET_CLK_PERIOD_PS SYNTH_CLOCK_PERIOD_PS \
                  SYNTH_POWER SYNTH_ACTIVITY SYNTH_ACTIVITY_SCOPE

synth: $(BLOCK_STAGES)
	@mkdir -p $(SYNTH_DIR)
	@printf '%s\n' $(DESIGN_FILES) > $(FILE_LIST)
	$(STAGE) --name 0_synth --folder $(RESULTS_DIR) \
	  --inputs $(DESIGN_FILES) $(SDC_FILE) tools/synth.tcl $(MEMORY_LIB_FILES) $(BLOCK_SLOW_LIB_FILES) $(SYNTH_ACTIVITY) \
	  --settings $(SYNTH_SETTINGS) \
	  --outputs $(SYNTH_DIR)/synth.v -- $(SYNTHESIZE)

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

LAYOUT_INPUTS   = flow/open.tcl $(SDC_FILE) $(MEMORY_LEF_FILES) $(MEMORY_LIB_FILES) $(BLOCK_VIEWS) $(POWER_TEST_VCD)
LAYOUT_SETTINGS = DESIGN_TOP PLATFORM_DIR TECH_LEF SC_LEF SLOW_LIB_FILES FAST_LIB_FILES TYPICAL_LIB_FILES \
                  LAYOUT_DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER SLOW_CORNER FAST_CORNER TYPICAL_CORNER \
                  DET_CLK_PERIOD_PS POWER_TEST_VCD POWER_TEST_SCOPE HOLD_DELAY_CELLS

FLOORPLAN_SETTINGS = CORE_UTILIZATION CORE_MARGIN TOP_CORE_MARGIN N_ENGINES TOP_ASPECT_RATIO ENGINE_CORE_SITES \
                     NORTH_CHANNEL SOUTH_CHANNEL WEST_COLUMN TILE_GAP TAP_CELL_NAME TAP_DISTANCE PLACE_SITE
MACROS_SETTINGS    = MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y HOLD_BUF_CELL HOLD_BUFFERS HOLD_ROOM_DENSITY \
                     TAP_CELL_NAME TAP_DISTANCE WEST_COLUMN TILE_GAP
PINS_SETTINGS      = IO_PLACER_H IO_PLACER_V N_ENGINES
GRID_SETTINGS      =
SCAN_SETTINGS      = SCAN_ENABLE
GLOBAL_SETTINGS    = PLACE_DENSITY GPL_TIMING_DRIVEN
STITCH_SETTINGS    = SCAN_ENABLE SCAN_IN SCAN_OUT SCAN_CHAINS
PLACE_SETTINGS     = SETUP_SLACK_MARGIN SCAN_ENABLE SPARE_UNITS SPARE_CELLS SPARE_TIE_CELL SPARE_CELLS_PER_TIE

# layout_stage NAME, PREVIOUS DATABASE OR NETLIST, SCRIPTS, SETTINGS, MODE
define layout_stage
	$(STAGE) --name $(1) --folder $(RESULTS_DIR) \
	  --inputs $(2) $(3) $(LAYOUT_INPUTS) \
	  --settings $(LAYOUT_SETTINGS) $(4) \
	  --outputs $(RESULTS_DIR)/$(1).odb $(RESULTS_DIR)/$(1).def -- \
	  env $(if $(filter %.odb,$(2)),INPUT_DB=$(2),NETLIST=$(2)) DET_SDC_MODE=$(or $(5),layout) \
	  $(LAYOUT) $(firstword $(3))
endef

floorplan: synth
	$(call layout_stage,1_floorplan,$(SYNTH_DIR)/synth.v,flow/floorplan.tcl,$(FLOORPLAN_SETTINGS))

macros: floorplan
	$(call layout_stage,2_macros,$(RESULTS_DIR)/1_floorplan.odb,flow/macros.tcl flow/macros_$(LEVEL).tcl,$(MACROS_SETTINGS))

pins: macros
	$(call layout_stage,3_pins,$(RESULTS_DIR)/2_macros.odb,flow/pins.tcl flow/pins_$(LEVEL).tcl,$(PINS_SETTINGS))

grid: pins
	$(call layout_stage,4_grid,$(RESULTS_DIR)/3_pins.odb,flow/grid.tcl flow/grid_$(LEVEL).tcl,$(GRID_SETTINGS))

scan: grid
	$(call layout_stage,5_scan,$(RESULTS_DIR)/4_grid.odb,flow/scan_swap.tcl,$(SCAN_SETTINGS))

global: scan
	$(call layout_stage,6_global,$(RESULTS_DIR)/5_scan.odb,flow/global_place.tcl,$(GLOBAL_SETTINGS))

stitch: global
	$(call layout_stage,7_stitch,$(RESULTS_DIR)/6_global.odb,flow/scan_stitch.tcl,$(STITCH_SETTINGS))

place: stitch
	$(call layout_stage,8_place,$(RESULTS_DIR)/7_stitch.odb,flow/place.tcl flow/spares.tcl,$(PLACE_SETTINGS))

# ----------------------------------------------------------------------------
# Timing reports and the engine's views
# ----------------------------------------------------------------------------

# report_timing CORNER, MODE
define report_timing
	$(STAGE) --name report_$(2)_$(1) --folder $(RESULTS_DIR) \
	  --inputs $(RESULTS_DIR)/8_place.odb flow/report.tcl $(LAYOUT_INPUTS) \
	  --settings $(LAYOUT_SETTINGS) \
	  --outputs $(RESULTS_DIR)/timing_$(2)_$(1).rpt -- \
	  env INPUT_DB=$(RESULTS_DIR)/8_place.odb CORNER=$(1) DET_SDC_MODE=$(2) $(LAYOUT) flow/report.tcl
endef

report: place
	$(call report_timing,$(SLOW_CORNER),func)
	$(call report_timing,$(SLOW_CORNER),layout)
	$(call report_timing,$(FAST_CORNER),func)

# One session a corner, from constraints without driving cells, so that the
# fast view keeps its own clock-to-output times.
define engine_view
	$(STAGE) --name view_$(1) --folder $(ENGINE_DIR) \
	  --inputs $(VIEWS_DB) flow/views.tcl $(LAYOUT_INPUTS) \
	  --settings $(LAYOUT_SETTINGS) VIEWS_FROM RCX_RULES \
	  --outputs $(ENGINE_DIR)/engine_$(1).lib $(ENGINE_DIR)/engine.lef -- \
	  env INPUT_DB=$(VIEWS_DB) CORNER=$(1) DET_SDC_VIEWS=1 $(LAYOUT) flow/views.tcl
endef

# The views come from the placed engine, or from the finished one with
# VIEWS_FROM=finish, which carries its clock tree and routed wires.
export VIEWS_FROM ?= place
VIEWS_DB = $(ENGINE_DIR)/$(if $(filter finish,$(VIEWS_FROM)),12_final,8_place).odb

engine_views:
	$(MAKE) LEVEL=engine VIEWS_FROM=$(VIEWS_FROM) views

views: $(VIEWS_FROM)
	$(call engine_view,$(SLOW_CORNER))
	$(call engine_view,$(FAST_CORNER))
	$(call engine_view,$(TYPICAL_CORNER))

.PHONY: synth floorplan macros pins grid scan global stitch place report views engine_views

# ----------------------------------------------------------------------------
# Clock tree, routing and GDS
# ----------------------------------------------------------------------------

CTS_SETTINGS    = CTS_WIRE_LAYER CTS_BUF_CELLS CTS_ROOT_BUF CTS_MAX_SKEW CTS_CLUSTER_SIZE \
                  CTS_SETUP_MARGIN CTS_HOLD_MARGIN SCAN_ENABLE SCAN_OUT PORT_BUF_CELL REPAIR_CORNERS
ROUTE_SETTINGS  = MIN_CLK_ROUTING_LAYER ROUTE_ADJUSTMENT ROUTE_SETUP_MARGIN ROUTE_HOLD_MARGIN \
                  SCAN_ENABLE REPAIR_CORNERS RCX_RULES
FINISH_SETTINGS = FILL_CELLS GDS_FILES GDS_LAYER_TECH BLOCK_GDS_FILES BLOCK_DEF_FILES REPAIR_CORNERS

ifeq ($(LEVEL),detector)
export BLOCK_GDS_FILES = $(ENGINE_DIR)/engine.gds
export BLOCK_DEF_FILES = $(ENGINE_DIR)/12_final.def
else
export BLOCK_GDS_FILES =
export BLOCK_DEF_FILES =
endif

# routed_stage NAME, PREVIOUS DATABASE, SCRIPT, SETTINGS, MORE OUTPUTS, MORE INPUTS
define routed_stage
	$(STAGE) --name $(1) --folder $(RESULTS_DIR) \
	  --inputs $(2) $(3) $(LAYOUT_INPUTS) $(6) \
	  --settings $(LAYOUT_SETTINGS) $(4) \
	  --outputs $(RESULTS_DIR)/$(1).odb $(RESULTS_DIR)/$(1).def $(5) -- \
	  env INPUT_DB=$(2) DET_SDC_MODE=layout CORNERS="$(REPAIR_CORNERS)" $(LAYOUT) $(3)
endef

cts: place
	$(call routed_stage,9_cts,$(RESULTS_DIR)/8_place.odb,flow/clock_tree.tcl,$(CTS_SETTINGS))

global_route: cts
	$(call routed_stage,10_global_route,$(RESULTS_DIR)/9_cts.odb,flow/global_route.tcl,$(ROUTE_SETTINGS))

route: global_route
	$(call routed_stage,11_route,$(RESULTS_DIR)/10_global_route.odb,flow/route.tcl,$(ROUTE_SETTINGS))

# The low-power revision's recovery on the routed database, where
# RECOVER_SETUP_FLOOR is set (flow/lp.mk); the finish then starts from it.
RECOVER_SETTINGS = RECOVER_SETUP_FLOOR RECOVER_HOLD_FLOOR REPAIR_CORNERS RCX_RULES ROUTE_ADJUSTMENT MIN_CLK_ROUTING_LAYER
ROUTED_STAGE     = $(if $(RECOVER_SETUP_FLOOR),11_recover,11_route)

recover: route
	$(call routed_stage,11_recover,$(RESULTS_DIR)/11_route.odb,flow/recover.tcl,$(RECOVER_SETTINGS))

finish: $(if $(RECOVER_SETUP_FLOOR),recover,route)
	$(call routed_stage,12_final,$(RESULTS_DIR)/$(ROUTED_STAGE).odb,flow/finish.tcl,$(FINISH_SETTINGS),$(RESULTS_DIR)/$(DESIGN_TOP).gds,flow/vias.tcl $(BLOCK_GDS_FILES) $(BLOCK_DEF_FILES))

gds: finish

.PHONY: cts global_route route recover finish gds

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Netlists without fillers and taps, parasitics at each corner and the SDC
# of each mode, for flat timing and the equivalence check
HANDOFF_DIR     = $(RESULTS_DIR)/handoff
HANDOFF_VIEWS   = $(HANDOFF_DIR)/$(DESIGN_TOP).v $(HANDOFF_DIR)/$(DESIGN_TOP)_power.v \
                  $(foreach corner,$(SLOW_CORNER) $(FAST_CORNER) $(TYPICAL_CORNER),$(HANDOFF_DIR)/$(DESIGN_TOP)_$(corner).spef) \
                  $(HANDOFF_DIR)/$(DESIGN_TOP)_func.sdc $(HANDOFF_DIR)/$(DESIGN_TOP)_shift.sdc

define level_handoff
	$(STAGE) --name 13_handoff --folder $(RESULTS_DIR) \
	  --inputs $(RESULTS_DIR)/12_final.odb flow/handoff.tcl $(LAYOUT_INPUTS) \
	  --settings $(LAYOUT_SETTINGS) RCX_RULES \
	  --outputs $(HANDOFF_VIEWS) -- \
	  env INPUT_DB=$(RESULTS_DIR)/12_final.odb DET_SDC_MODE=func $(LAYOUT) flow/handoff.tcl
endef

handoff-views: finish
	$(level_handoff)

# The hand-off's abstract and Liberty, one session a corner from the
# finished level, in func with scan_en's case lifted, so that scan_en
# carries setup and hold arcs at det_clk. The flow's own views stay as they
# are. The top reads each engine from the engine's hand-off views, which
# the engine's handoff-timing writes first.
ifeq ($(LEVEL),detector)
HANDOFF_BLOCK_LIBS  = $(foreach corner,$(SLOW_CORNER) $(FAST_CORNER) $(TYPICAL_CORNER),$(ENGINE_DIR)/handoff/engine_$(corner).lib)
HANDOFF_BLOCK_ENV   = BLOCK_SLOW_LIB_FILES=$(ENGINE_DIR)/handoff/engine_$(SLOW_CORNER).lib \
                      BLOCK_FAST_LIB_FILES=$(ENGINE_DIR)/handoff/engine_$(FAST_CORNER).lib \
                      BLOCK_TYPICAL_LIB_FILES=$(ENGINE_DIR)/handoff/engine_$(TYPICAL_CORNER).lib
endif

# handoff_view CORNER
define handoff_view
	$(STAGE) --name handoff_view_$(1) --folder $(HANDOFF_DIR) \
	  --inputs $(RESULTS_DIR)/12_final.odb flow/handoff_views.tcl $(LAYOUT_INPUTS) $(HANDOFF_BLOCK_LIBS) \
	  --settings $(LAYOUT_SETTINGS) RCX_RULES \
	  --outputs $(HANDOFF_DIR)/$(DESIGN_TOP)_$(1).lib $(HANDOFF_DIR)/$(DESIGN_TOP).lef -- \
	  env INPUT_DB=$(RESULTS_DIR)/12_final.odb CORNER=$(1) DET_SDC_MODE=func DET_SDC_VIEWS=1 $(HANDOFF_BLOCK_ENV) \
	  $(LAYOUT) flow/handoff_views.tcl
endef

handoff-timing: finish
	$(call handoff_view,$(SLOW_CORNER))
	$(call handoff_view,$(FAST_CORNER))
	$(call handoff_view,$(TYPICAL_CORNER))

.PHONY: handoff-views handoff-timing

# ----------------------------------------------------------------------------
# Four-state simulation
# ----------------------------------------------------------------------------

SIMULATE        = poppy sim

# ----------------------------------------------------------------------------
# Log excerpts
# ----------------------------------------------------------------------------

# Key lines of each stage's log, in stage order, into tools/logs/NAME.txt
EXCERPT_PATTERN = tile:|top:|^macro |FLOW-04[05]|GPL-1019|CTS-09(01|28)|insertion|RCX-09|GRT-0(096|1285)|DRT-0199|ANT-0002|setup_wns|hold_wns|DPL-9537|wiring faults
EXCERPT_NAME   ?= $(LEVEL)

log-excerpts:
	{ printf '# %s\n# %s -- gatesyn and laypnr log lines of the %s'"'"'s last run\n# %s\n' \
	    "============================================================================" \
	    "$(EXCERPT_NAME).txt" "$(EXCERPT_NAME)" \
	    "============================================================================"; \
	  for log in $$(ls $(RESULTS_DIR)/*.log | sort -t/ -k4 -V); do \
	    lines=$$(grep -E '$(EXCERPT_PATTERN)' $$log | head -12); \
	    if [ -n "$$lines" ]; then printf '\n%s\n%s\n' "$$(basename $$log)" "$$lines"; fi; \
	  done; } > tools/logs/$(EXCERPT_NAME).txt

.PHONY: log-excerpts
