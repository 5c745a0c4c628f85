# ============================================================================
# Makefile -- synthesis, layout to placement, checks and tests
# ============================================================================

LEVEL   ?= engine
THREADS ?= 5
BUILD   ?= build/flow

include flow/common.mk
include flow/$(LEVEL).mk
include tools/flow.mk

.DEFAULT_GOAL := place

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

CHECK_LEFS = $(TECH_LEF) $(SC_LEF) $(MEMORY_LEF_FILES)
ifeq ($(LEVEL),detector)
CHECK_LEFS = $(TECH_LEF) $(SC_LEF) $(BLOCK_LEF_FILES)
endif

CHECK_BLOCK =
ifeq ($(LEVEL),detector)
CHECK_BLOCK = --block-def $(ENGINE_DIR)/8_place.def --block-lef $(TECH_LEF) $(SC_LEF) $(MEMORY_LEF_FILES)
endif

check: place
	python3 flow/check_floorplan.py $(RESULTS_DIR)/8_place.def --level $(LEVEL) \
	  --settings flow/common.mk flow/$(LEVEL).mk --lef $(CHECK_LEFS) $(CHECK_BLOCK)

early: place
	signoff run signoff/$(LEVEL).toml -j $(THREADS) --early $(RESULTS_DIR)/8_place.def --out $(BUILD)/early_$(LEVEL)

test:
	$(MAKE) LEVEL=engine place
	python3 -m pytest -q tests/test_check_floorplan.py

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Model and cases first, then the testbench and mutants through sign-off at
# both levels, then both levels to placement with their early checks.
CI_OUT = build/ci

ci:
	python3 -m pytest -q tests/test_model.py
	signoff run signoff/detector.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/detector_function
	signoff run signoff/engine.toml -j $(THREADS) --only lock,design,bench,mutants --out $(CI_OUT)/engine_function
	$(MAKE) LEVEL=engine place report check early
	$(MAKE) LEVEL=detector place report check early
	python3 -m pytest -q tests/test_check_floorplan.py

.PHONY: check early test ci

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

# The README's picture of the placed top, with the engine tiles as blocks
picture:
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=build/flow/detector/8_place.def \
	  BLOCK_LEF=build/flow/engine/engine.lef PICTURE_FILE=doc/images/detector_place.png PICTURE_RESOLUTION=0.6 \
	  openroad -no_init -exit flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=build/flow/engine/8_place.def \
	  PICTURE_FILE=doc/images/engine_place.png PICTURE_RESOLUTION=0.25 \
	  openroad -no_init -exit flow/picture.tcl

.PHONY: picture
