# ============================================================================
# revb.mk -- grade revision B: synthesis, ECO stage and views
# ============================================================================

# Revision B's top builds under its own root on the grade's engine as built,
# so the grade's files and folders stay as they are.
GRADE_BUILD  ?= build/flow_1100
REVB_BUILD   ?= build/revb/flow
REVB_DESIGN   = revb/design.json
REVB_PATCH    = revb/detector_layout.tcl
REVB_DETECTOR = $(MAKE) --no-print-directory GRADE=1100 LEVEL=detector BUILD=$(REVB_BUILD) \
                  ENGINE_DIR=$(GRADE_BUILD)/engine BLOCK_STAGES= DESIGN_JSON=$(REVB_DESIGN)

# Revision B's RTL by gatesyn, the reference of its equivalence and sign-off
revb-synth:
	$(REVB_DETECTOR) synth

# The patch on the grade's routed top, fill and GDS with the grade's engine.
# Hold on the changed endpoints is timed before routing as well as after.
revb-stage:
	$(STAGE) --name 12_final --folder $(RESULTS_DIR) \
	  --inputs $(GRADE_BUILD)/detector/12_final.odb $(GRADE_BUILD)/detector/scan_chains.txt \
	    flow/eco_stage.tcl flow/eco_procs.tcl $(REVB_PATCH) $(LAYOUT_INPUTS) $(BLOCK_GDS_FILES) \
	  --settings $(LAYOUT_SETTINGS) $(ECO_SETTINGS) BLOCK_GDS_FILES \
	  --outputs $(RESULTS_DIR)/12_final.odb $(RESULTS_DIR)/12_final.def $(RESULTS_DIR)/detector.gds \
	    $(RESULTS_DIR)/scan_chains.txt $(RESULTS_DIR)/eco_cells.txt -- \
	  env INPUT_DB=$(GRADE_BUILD)/detector/12_final.odb ECO_PATCH=$(REVB_PATCH) ECO_HOLD_BEFORE_ROUTE=1 \
	    ECO_BASE_CHAINS=$(GRADE_BUILD)/detector/scan_chains.txt DET_SDC_MODE=layout \
	    CORNERS="$(REPAIR_CORNERS)" $(LAYOUT) flow/eco_stage.tcl

# The grade's routed engine and top first, then revision B's top and its
# hand-off netlist, parasitics and constraints
revb: revb-source
	$(MAKE) --no-print-directory GRADE=1100 LEVEL=engine VIEWS_FROM=finish views
	$(MAKE) --no-print-directory GRADE=1100 LEVEL=detector VIEWS_FROM=finish finish
	$(MAKE) --no-print-directory revb-synth
	$(REVB_DETECTOR) revb-stage
	$(REVB_DETECTOR) VIEWS_FROM=finish -o finish handoff-views

# Revision B's log lines, into tools/logs/detector_1100b.txt
revb-log-excerpts:
	$(REVB_DETECTOR) EXCERPT_NAME=detector_1100b log-excerpts

.PHONY: revb-synth revb-stage revb revb-log-excerpts
