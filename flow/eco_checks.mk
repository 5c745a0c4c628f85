# ============================================================================
# eco_checks.mk -- own checks of the ECO revision
# ============================================================================

ECO_OWN_DIR     = build/own/eco$(GRADE_SUFFIX)
ECO_NAME        = _eco$(GRADE_SUFFIX)
ECO_SIGNOFF_OUT ?= build/signoff

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

# The patched engine is read from its routed DEF, which carries the new
# flops in their chains. The top's own chains are the base's.
ECO_ENGINE_LEFS = $(TECH_LEF) $(SC_LEF) $(MEMORY_LEF_FILES)
ECO_SCAN_SHIFT  = python3 flow/scan_shift.py --cells $(PLATFORM_DIR)/verilog/stdcell \
  --liberty $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib --macros $(wildcard macros/*.sv) \
  --threads $(THREADS)

eco-scan-shift:
	$(ECO_SCAN_SHIFT) --level engine --def $(ECO_BUILD)/engine/12_final.def \
	  --chains $(ECO_BUILD)/engine/scan_chains.txt --lef $(ECO_ENGINE_LEFS) --out $(ECO_OWN_DIR)/scan_shift/engine
	$(ECO_SCAN_SHIFT) --level detector --def $(BASE_BUILD)/detector/8_place.def \
	  --chains $(BASE_BUILD)/detector/scan_chains.txt --lef $(TECH_LEF) $(SC_LEF) $(ECO_BUILD)/engine/engine.lef \
	  --block-def $(ECO_BUILD)/engine/12_final.def --block-chains $(ECO_BUILD)/engine/scan_chains.txt \
	  --block-lef $(ECO_ENGINE_LEFS) --blocks stand-in --out $(ECO_OWN_DIR)/scan_shift/detector

# ----------------------------------------------------------------------------
# Floorplan, routing, equivalence, reset, flat timing, drop and size
# ----------------------------------------------------------------------------

# The ECO stage routes the changed nets itself, so the gate reads its DRC
# report and log; pending rows go by route_drc_engine_eco and the like.
eco-route-gate:
	python3 flow/route_gate.py --level engine$(ECO_NAME) --folder $(ECO_BUILD)/engine --corners $(REPAIR_CORNERS) \
	  --pending signoff/pending --drc-report 12_eco_drc.rpt --log 12_final.log

# The patched engine's finished DEF against the floorplan rules; its place
# stage is never built.
eco-check:
	$(ECO_ENGINE) -o place check CHECK_DEF=$(ECO_BUILD)/engine/12_final.def

eco-equiv:
	$(MAKE) --no-print-directory LEVEL=engine BUILD=$(ECO_BUILD) DESIGN_JSON=$(ECO_DESIGN) \
	  EQUIV_OUT=build/eco/equiv$(GRADE_SUFFIX) VIEWS_FROM=finish -o finish equiv

eco-reset-sim:
	$(MAKE) --no-print-directory reset-sim RESET_ROOT=$(ECO_SOURCE) RESET_OUT=$(ECO_OWN_DIR)/reset_sim

eco-flat-timing:
	$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) flat-timing

eco-summed-drop:
	$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) summed-drop \
	  ENGINE_SIGNOFF=$(ECO_SIGNOFF_OUT)/engine$(ECO_NAME) DETECTOR_SIGNOFF=$(ECO_SIGNOFF_OUT)/detector$(ECO_NAME)

# Specification, section 10.6: at most 300 instances added or moved in the
# whole detector
ECO_INSTANCE_LIMIT = 300

eco-count:
	mkdir -p $(ECO_OWN_DIR)
	python3 flow/eco_count.py --engine $(ECO_SIGNOFF_OUT)/engine$(ECO_NAME)/report.json \
	  --top $(ECO_SIGNOFF_OUT)/detector$(ECO_NAME)/report.json --engines $(N_ENGINES) \
	  --top-def $(ECO_BUILD)/detector/12_final.def --base-top-def $(BASE_BUILD)/detector/12_final.def \
	  --base-name "$(if $(filter compact,$(GRADE)),compact top's,base's)" --limit $(ECO_INSTANCE_LIMIT) > $(ECO_OWN_DIR)/count.txt; \
	  status=$$?; cat $(ECO_OWN_DIR)/count.txt; exit $$status

.PHONY: eco-check eco-route-gate eco-scan-shift eco-equiv eco-reset-sim eco-flat-timing eco-summed-drop eco-count
