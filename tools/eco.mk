# ============================================================================
# eco.mk -- ECO revision: synthesis, layout patch, merge and views
# ============================================================================

# The ECO revision builds under its own root with the same stage names, so
# the base revision's files and folders stay as they are. With
# GRADE=compact the same patch goes onto the compact derivative's engine
# (specification, section 17) under build/eco/flow_compact.
BASE_BUILD   ?= build/flow$(GRADE_SUFFIX)
ECO_BUILD    ?= build/eco/flow$(GRADE_SUFFIX)
ECO_DESIGN    = eco/designs/engine$(GRADE_SUFFIX).json
ECO_PATCH     = eco/engine_layout.tcl
ECO_ENGINE    = $(MAKE) --no-print-directory LEVEL=engine BUILD=$(ECO_BUILD) DESIGN_JSON=$(ECO_DESIGN)
ECO_DETECTOR  = $(MAKE) --no-print-directory LEVEL=detector BUILD=$(ECO_BUILD)

# The hold step before routing is off for release 1.0's ECO, whose GDS
# must not move.
ECO_SETTINGS  = $(ROUTE_SETTINGS) FILL_CELLS GDS_FILES GDS_LAYER_TECH HOLD_BUF_CELL ECO_HOLD_BEFORE_ROUTE ECO_HOLD_REPAIR

# ----------------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------------

# Reads the ECO sources as they stand: make eco-source first.
eco-synth:
	$(ECO_ENGINE) synth

# The patch on the base's routed engine, fill and GDS
eco-stage:
	$(STAGE) --name 12_final --folder $(RESULTS_DIR) \
	  --inputs $(BASE_BUILD)/engine/12_final.odb $(BASE_BUILD)/engine/scan_chains.txt \
	    flow/eco_stage.tcl flow/eco_procs.tcl $(ECO_PATCH) $(LAYOUT_INPUTS) \
	  --settings $(LAYOUT_SETTINGS) $(ECO_SETTINGS) \
	  --outputs $(RESULTS_DIR)/12_final.odb $(RESULTS_DIR)/12_final.def $(RESULTS_DIR)/engine.gds \
	    $(RESULTS_DIR)/scan_chains.txt $(RESULTS_DIR)/eco_cells.txt -- \
	  env INPUT_DB=$(BASE_BUILD)/engine/12_final.odb ECO_PATCH=$(ECO_PATCH) \
	    ECO_BASE_CHAINS=$(BASE_BUILD)/engine/scan_chains.txt DET_SDC_MODE=layout \
	    ECO_HOLD_BEFORE_ROUTE=$(ECO_HOLD_BEFORE_ROUTE) ECO_HOLD_REPAIR=$(ECO_HOLD_REPAIR) \
	    CORNERS="$(REPAIR_CORNERS)" $(LAYOUT) flow/eco_stage.tcl

eco-engine: eco-synth
	$(MAKE) --no-print-directory LEVEL=engine BUILD=$(BASE_BUILD) finish
	$(ECO_ENGINE) eco-stage
	$(ECO_ENGINE) VIEWS_FROM=finish -o finish views handoff-views

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

# The base top's layout, merged with the ECO engine's GDS
eco-merge:
	$(STAGE) --name 12_final --folder $(RESULTS_DIR) \
	  --inputs $(BASE_BUILD)/detector/12_final.odb flow/eco_merge.tcl flow/vias.tcl $(LAYOUT_INPUTS) \
	    $(BLOCK_GDS_FILES) $(BLOCK_DEF_FILES) \
	  --settings $(LAYOUT_SETTINGS) GDS_FILES GDS_LAYER_TECH BLOCK_GDS_FILES BLOCK_DEF_FILES \
	  --outputs $(RESULTS_DIR)/12_final.odb $(RESULTS_DIR)/12_final.def $(RESULTS_DIR)/detector.gds -- \
	  env INPUT_DB=$(BASE_BUILD)/detector/12_final.odb DET_SDC_MODE=layout $(LAYOUT) flow/eco_merge.tcl

eco-detector: eco-engine
	$(MAKE) --no-print-directory LEVEL=detector BUILD=$(BASE_BUILD) VIEWS_FROM=finish finish
	$(ECO_DETECTOR) eco-merge
	$(ECO_DETECTOR) VIEWS_FROM=finish -o finish handoff-views

# The ECO engine's log lines, into tools/logs/engine_eco.txt or
# engine_eco_compact.txt
eco-log-excerpts:
	$(ECO_ENGINE) EXCERPT_NAME=engine_eco$(GRADE_SUFFIX) log-excerpts

eco: eco-source
	$(MAKE) --no-print-directory eco-detector

.PHONY: eco-synth eco-stage eco-engine eco-merge eco-detector eco eco-log-excerpts
