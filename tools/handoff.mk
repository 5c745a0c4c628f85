# ============================================================================
# handoff.mk -- hand-off folders of each revision and grade by laypnr
# ============================================================================

# base and eco are release 1.0's revisions, 1100 the base at the 1.1 GHz
# grade (specification, section 14), 1100b the grade's revision B, whose
# engine is the grade's (section 15), compact the compact derivative
# (section 16) and eco_compact its ECO revision (section 16.6). lp, the
# low-power revision (section 17), is made only when named, since it is not
# yet signed off.
REVISIONS      ?= base eco 1100 1100b compact eco_compact
HANDOFF_OUT    ?= build/handoff
HANDOFF_LEVELS  = engine detector

# Layout folder of a level in each revision, % standing for the level
BASE_FOLDERS   ?= $(BUILD)/%
ECO_FOLDERS    ?= $(ECO_BUILD)/%
GRADE_FOLDERS  ?= build/flow_1100/%
COMPACT_FOLDERS ?= build/flow_compact/%
ECO_COMPACT_FOLDERS ?= build/eco/flow_compact/%
LP_FOLDERS     ?= build/flow_lp/%
REVB_TOP       ?= $(REVB_BUILD)/detector
revb_folder     = $(if $(filter detector,$(1)),$(REVB_TOP),$(subst %,$(1),$(GRADE_FOLDERS)))
folders_of      = $(if $(filter eco,$(1)),$(ECO_FOLDERS),$(if $(filter 1100,$(1)),$(GRADE_FOLDERS),$(if $(filter compact,$(1)),$(COMPACT_FOLDERS),$(if $(filter eco_compact,$(1)),$(ECO_COMPACT_FOLDERS),$(if $(filter lp,$(1)),$(LP_FOLDERS),$(BASE_FOLDERS))))))
revision_folder = $(if $(filter 1100b,$(2)),$(call revb_folder,$(1)),$(subst %,$(1),$(call folders_of,$(2))))

# handoff_level LEVEL, REVISION
define handoff_level
	$(MAKE) --no-print-directory handoff-level LEVEL=$(1) REVISION=$(2) VIEWS_FROM=finish \
	  GRADE=$(if $(filter 1100 1100b,$(2)),1100)$(if $(filter compact eco_compact,$(2)),compact)$(if $(filter lp,$(2)),lp) \
	  RESULTS_DIR=$(call revision_folder,$(1),$(2)) ENGINE_DIR=$(call revision_folder,engine,$(2))

endef

# Each revision's engine first, since its top reads the engine's views.
handoff:
	@test -n "$(strip $(REVISIONS))" || { echo "handoff: REVISIONS names no revision"; exit 1; }
	@test -z "$(filter-out base eco 1100 1100b compact eco_compact lp,$(REVISIONS))" || \
	  { echo "handoff: no revision $(filter-out base eco 1100 1100b compact eco_compact lp,$(REVISIONS)), only base, eco, 1100, 1100b, compact, eco_compact and lp"; exit 1; }
	$(foreach revision,$(REVISIONS),$(foreach level,$(HANDOFF_LEVELS),$(call handoff_level,$(level),$(revision))))

# ----------------------------------------------------------------------------
# One level of one revision
# ----------------------------------------------------------------------------

# Called by handoff with the revision's folders. It reads the finished
# layout, the engine's views and the sign-off report as they stand, and
# never builds them.
REVISION       ?= base
HANDOFF_FOLDER  = $(HANDOFF_OUT)/$(REVISION)/$(LEVEL)
SIGNOFF_NAME    = $(LEVEL)$(if $(filter eco eco_compact,$(REVISION)),_eco)$(if $(filter 1100 1100b,$(REVISION)),_1100)$(if $(filter 1100b,$(REVISION)),$(if $(filter detector,$(LEVEL)),b))$(if $(filter compact eco_compact,$(REVISION)),_compact)$(if $(filter lp,$(REVISION)),_lp)
SIGNOFF_REPORT  = $(SIGNOFF_OUT)/$(SIGNOFF_NAME)/report.json
HANDOFF_CORNERS = $(SLOW_CORNER) $(TYPICAL_CORNER) $(FAST_CORNER)
HANDOFF_GDS     = $(RESULTS_DIR)/$(DESIGN_TOP).gds
HANDOFF_INPUTS  = $(RESULTS_DIR)/12_final.odb $(HANDOFF_GDS) $(BLOCK_VIEWS) $(BLOCK_GDS_FILES) $(SIGNOFF_REPORT)
HANDOFF_FILES   = $(HANDOFF_GDS) $(HANDOFF_DIR)/$(DESIGN_TOP).lef \
                  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN_TOP)_$(corner).lib) $(HANDOFF_VIEWS)

handoff-level:
	@rm -rf $(HANDOFF_FOLDER)
	@missing=0; for file in $(HANDOFF_INPUTS); do \
	  test -s $$file || { echo "handoff $(REVISION) $(LEVEL): missing $$file"; missing=1; }; \
	done; \
	test $$missing -eq 0 || { echo "handoff $(REVISION) $(LEVEL): FAIL, inputs missing, nothing handed off"; exit 1; }
	$(level_handoff)
	$(call handoff_view,$(SLOW_CORNER))
	$(call handoff_view,$(FAST_CORNER))
	$(call handoff_view,$(TYPICAL_CORNER))
	mkdir -p $(HANDOFF_FOLDER)
	cp $(HANDOFF_FILES) $(HANDOFF_FOLDER)/
	cp $(SIGNOFF_REPORT) $(HANDOFF_FOLDER)/signoff.json
	python3 flow/check_handoff.py --level $(DESIGN_TOP) --folder $(HANDOFF_FOLDER) --corners $(HANDOFF_CORNERS) \
	  --report $(HANDOFF_FOLDER)/signoff.json --signed $(HANDOFF_GDS) $(BLOCK_GDS_FILES)
	cd $(HANDOFF_FOLDER) && sha256sum $(notdir $(HANDOFF_FILES)) signoff.json > SHA256SUMS

.PHONY: handoff handoff-level
