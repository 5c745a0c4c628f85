# ============================================================================
# revb_checks.mk -- own checks of the grade's revision B
# ============================================================================

REVB_OWN_DIR     = build/own_1100b
REVB_SIGNOFF_OUT ?= build/signoff

# Revision B's top on the grade's engine, read as they stand
REVB_CHECKED = $(MAKE) --no-print-directory GRADE=1100 LEVEL=detector BUILD=$(REVB_BUILD) \
                 ENGINE_DIR=$(GRADE_BUILD)/engine BLOCK_STAGES= DESIGN_JSON=$(REVB_DESIGN) VIEWS_FROM=finish

revb-equiv:
	$(REVB_CHECKED) EQUIV_OUT=build/revb/equiv -o finish equiv

revb-check:
	$(REVB_CHECKED) CHECK_DEF=$(REVB_BUILD)/detector/12_final.def -o place check

revb-scan-shift:
	$(REVB_CHECKED) SCAN_SHIFT_DEF=$(REVB_BUILD)/detector/12_final.def OWN_DIR=$(REVB_OWN_DIR) scan-shift

revb-flat-timing:
	$(REVB_CHECKED) flat-timing

revb-summed-drop:
	$(REVB_CHECKED) summed-drop \
	  ENGINE_SIGNOFF=$(REVB_SIGNOFF_OUT)/engine_1100 DETECTOR_SIGNOFF=$(REVB_SIGNOFF_OUT)/detector_1100b

revb-checks: revb-equiv revb-check revb-scan-shift revb-flat-timing revb-summed-drop

.PHONY: revb-equiv revb-check revb-scan-shift revb-flat-timing revb-summed-drop revb-checks
