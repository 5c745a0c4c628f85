# ============================================================================
# Makefile -- synthesis, layout to placement, checks and tests
# ============================================================================

LEVEL   ?= engine
THREADS ?= 5
# Part: empty for the base at 1.05 GHz, 1100 for the 1.1 GHz grade
# (specification, section 14), compact for the compact derivative
# (section 16) and lp for the low-power revision (section 17); each builds
# in a folder of its own.
GRADE   ?=
GRADE_SUFFIX = $(if $(GRADE),_$(GRADE))
BUILD   ?= build/flow$(GRADE_SUFFIX)

include flow/common.mk
include flow/$(LEVEL).mk
# The derivative's floorplan settings and the low-power revision's settings
# replace the base's.
GRADE_SETTINGS = $(if $(filter compact,$(GRADE)),flow/compact.mk)$(if $(filter lp,$(GRADE)),flow/lp.mk)
ifneq ($(GRADE_SETTINGS),)
include $(GRADE_SETTINGS)
endif
include tools/flow.mk
include tools/equiv.mk
include tools/eco.mk
include tools/revb.mk
include tools/handoff.mk
include flow/own.mk
include flow/gate.mk
include flow/eco_checks.mk
include flow/revb_checks.mk
include flow/window.mk
include flow/power.mk
include eco/eco.mk
include revb/revb.mk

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

# CHECK_DEF may name a finished DEF, whose fill the check leaves out.
CHECK_DEF ?= $(RESULTS_DIR)/8_place.def

check: place
	python3 flow/check_floorplan.py $(CHECK_DEF) --level $(LEVEL) \
	  --settings flow/common.mk flow/$(LEVEL).mk $(GRADE_SETTINGS) --lef $(CHECK_LEFS) $(CHECK_BLOCK)

early: place
	signoff run signoff/$(LEVEL).toml -j $(THREADS) --early $(RESULTS_DIR)/8_place.def --out $(BUILD)/early_$(LEVEL)

test:
	$(MAKE) LEVEL=engine place
	python3 -m pytest -q tests/test_check_floorplan.py

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Five streams side by side after the ECO and revision B sources are made. The function
# stream runs the model's tests and, through sign-off, the testbench,
# coverage and mutants of both levels and the ECO revision's bench, then the
# four-state reset and testbench simulations. The layout stream takes both
# levels to detailed routing with their early and floorplan checks and the
# gate on router violations and slack, checks both routed netlists for
# equivalence, runs flat timing and scan shift, and builds and checks the
# ECO stage on the routed engine, then the checkers' own tests. A third
# stream takes the 1.1 GHz grade through detailed routing at both levels
# with the gate and the equivalence check, then builds revision B's ECO
# stage on the grade's top and proves it equal to revision B's RTL; the
# function stream runs revision B's bench and the reset window, port drop,
# register map and reset pulse benches. A fourth stream takes the compact
# derivative's two levels through detailed routing with the floorplan
# check, the gate and the equivalence check, then builds the ECO stage on
# its engine with the gate and equivalence. A fifth takes the low-power
# revision's engine through detailed routing with the gate, its recovery
# stage and views, then its top through detailed routing with the gate,
# and checks both for equivalence. Each stream's makes run one goal at a time, since a goal
# such as route-gate reads what the one before it builds.
CI_OUT           = build/ci
FUNCTION_THREADS = 4

ci:
	$(MAKE) --no-print-directory eco-source revb-source
	$(MAKE) --no-print-directory -j 5 -O ci-function ci-layout ci-grade ci-compact ci-lp

ci-function:
	python3 -m pytest -q tests/test_model.py tests/test_eco_count.py
	signoff run signoff/detector.toml -j $(FUNCTION_THREADS) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/detector_function
	signoff run signoff/engine.toml -j $(FUNCTION_THREADS) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/engine_function
	signoff run signoff/detector_eco.toml -j $(FUNCTION_THREADS) --only lock,design,bench --out $(CI_OUT)/detector_eco_function
	signoff run signoff/detector_1100.toml -j $(FUNCTION_THREADS) --only lock,design,bench --out $(CI_OUT)/detector_1100_function
	signoff run signoff/detector_1100b.toml -j $(FUNCTION_THREADS) --only lock,design,bench --out $(CI_OUT)/detector_1100b_function
	$(MAKE) -j1 --no-print-directory window-test
	python3 -m pytest -q tests/test_reset_window.py
	$(MAKE) -j1 --no-print-directory port-drop-test
	python3 -m pytest -q tests/test_port_drop.py
	$(MAKE) -j1 --no-print-directory register-map-test
	python3 -m pytest -q tests/test_register_map.py
	$(MAKE) -j1 --no-print-directory reset-pulse-test
	python3 -m pytest -q tests/test_reset_pulse.py
	$(MAKE) -j1 --no-print-directory reset-sim
	$(MAKE) -j1 --no-print-directory bench-sim

ci-layout:
	$(MAKE) -j1 LEVEL=engine place report check early
	$(MAKE) -j1 LEVEL=engine route route-gate
	$(MAKE) -j1 LEVEL=detector VIEWS_FROM=finish place report check early route route-gate
	$(MAKE) -j1 LEVEL=engine handoff-views equiv
	$(MAKE) -j1 LEVEL=detector VIEWS_FROM=finish handoff-views equiv
	$(MAKE) -j1 flat-timing
	$(MAKE) -j1 LEVEL=engine scan-shift
	$(MAKE) -j1 LEVEL=detector VIEWS_FROM=finish scan-shift
	$(MAKE) -j1 eco-engine eco-equiv
	python3 -m pytest -q tests/test_check_floorplan.py tests/test_scan_shift.py tests/test_reset_sim.py \
	  tests/test_route_gate.py tests/test_flat_timing.py tests/test_summed_drop.py tests/test_check_handoff.py \
	  tests/test_bump_sites.py

ci-grade:
	$(MAKE) -j1 GRADE=1100 LEVEL=engine route route-gate
	$(MAKE) -j1 GRADE=1100 LEVEL=detector VIEWS_FROM=finish route route-gate
	$(MAKE) -j1 GRADE=1100 LEVEL=engine handoff-views equiv
	$(MAKE) -j1 GRADE=1100 LEVEL=detector VIEWS_FROM=finish handoff-views equiv
	$(MAKE) -j1 revb
	$(MAKE) -j1 revb-equiv

ci-compact:
	signoff run signoff/engine_compact.toml -j 2 --only lock,design --out $(CI_OUT)/engine_compact_function
	signoff run signoff/detector_compact.toml -j 2 --only lock,design --out $(CI_OUT)/detector_compact_function
	$(MAKE) -j1 GRADE=compact LEVEL=engine place check route route-gate
	$(MAKE) -j1 GRADE=compact LEVEL=detector VIEWS_FROM=finish place check route route-gate
	$(MAKE) -j1 GRADE=compact LEVEL=engine handoff-views equiv
	$(MAKE) -j1 GRADE=compact LEVEL=detector VIEWS_FROM=finish handoff-views equiv
	$(MAKE) -j1 GRADE=compact eco-engine eco-route-gate eco-equiv

ci-lp:
	$(MAKE) -j1 GRADE=lp LEVEL=engine route route-gate
	$(MAKE) -j1 GRADE=lp LEVEL=detector VIEWS_FROM=finish route route-gate
	$(MAKE) -j1 GRADE=lp LEVEL=engine handoff-views equiv
	$(MAKE) -j1 GRADE=lp LEVEL=detector VIEWS_FROM=finish handoff-views equiv

.PHONY: check early test ci ci-function ci-layout ci-grade ci-compact ci-lp

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Every part to GDS and hand-off views (the base and ECO revisions, the
# 1.1 GHz grade and its revision B, the compact derivative and its ECO
# revision), the eleven whole sign-off runs, three at a time (a top's after
# its engine's), every own script and the hand-off folders. The low-power
# revision is not yet part of it (README).
# SIGNOFF_OPTIONS can add --record or --release, which a run with a row of
# its own in signoff/pending leaves out.
SIGNOFF_OUT      = build/signoff
SIGNOFF_OPTIONS ?=
SIGNOFF_THREADS ?= 5
SIGNOFF_STREAMS ?= 3

signoff:
	$(MAKE) LEVEL=engine VIEWS_FROM=finish views handoff-views
	$(MAKE) LEVEL=detector VIEWS_FROM=finish handoff-views
	$(MAKE) eco
	$(MAKE) release-gds RELEASE_GDS_SUMS=runs/release-1.0.sha256
	$(MAKE) GRADE=1100 LEVEL=engine VIEWS_FROM=finish views handoff-views
	$(MAKE) GRADE=1100 LEVEL=detector VIEWS_FROM=finish handoff-views
	$(MAKE) release-gds RELEASE_GDS_SUMS="runs/release-1.0.sha256 runs/release-1.1.sha256"
	$(MAKE) revb
	$(MAKE) release-gds RELEASE_GDS_SUMS="runs/release-1.0.sha256 runs/release-1.1.sha256 runs/release-1.2.sha256"
	$(MAKE) GRADE=compact LEVEL=engine VIEWS_FROM=finish views handoff-views
	$(MAKE) GRADE=compact LEVEL=detector VIEWS_FROM=finish handoff-views
	$(MAKE) release-gds RELEASE_GDS_SUMS="runs/release-1.0.sha256 runs/release-1.1.sha256 runs/release-1.2.sha256 \
	  runs/release-1.3.sha256"
	$(MAKE) GRADE=compact eco
	$(MAKE) release-gds RELEASE_GDS_SUMS="$(RELEASE_GDS_SUMS)"
	$(MAKE) --no-print-directory -j $(SIGNOFF_STREAMS) -O signoff-runs
	$(MAKE) LEVEL=engine check route-gate equiv scan-shift
	$(MAKE) LEVEL=detector VIEWS_FROM=finish check route-gate equiv scan-shift
	$(MAKE) flat-timing
	$(MAKE) summed-drop ENGINE_SIGNOFF=$(SIGNOFF_OUT)/engine DETECTOR_SIGNOFF=$(SIGNOFF_OUT)/detector
	$(MAKE) reset-sim
	$(MAKE) eco-equiv eco-scan-shift eco-flat-timing eco-reset-sim
	$(MAKE) eco-summed-drop eco-count ECO_SIGNOFF_OUT=$(SIGNOFF_OUT)
	$(MAKE) GRADE=1100 LEVEL=engine check route-gate equiv scan-shift
	$(MAKE) GRADE=1100 LEVEL=detector VIEWS_FROM=finish check route-gate equiv scan-shift
	$(MAKE) GRADE=1100 flat-timing
	$(MAKE) GRADE=1100 summed-drop ENGINE_SIGNOFF=$(SIGNOFF_OUT)/engine_1100 DETECTOR_SIGNOFF=$(SIGNOFF_OUT)/detector_1100
	$(MAKE) revb-checks REVB_SIGNOFF_OUT=$(SIGNOFF_OUT)
	$(MAKE) GRADE=compact LEVEL=engine check route-gate equiv scan-shift
	$(MAKE) GRADE=compact LEVEL=detector VIEWS_FROM=finish check route-gate equiv scan-shift
	$(MAKE) GRADE=compact flat-timing
	$(MAKE) GRADE=compact summed-drop ENGINE_SIGNOFF=$(SIGNOFF_OUT)/engine_compact DETECTOR_SIGNOFF=$(SIGNOFF_OUT)/detector_compact
	$(MAKE) GRADE=compact eco-check eco-equiv eco-scan-shift eco-flat-timing
	$(MAKE) GRADE=compact eco-summed-drop eco-count ECO_SIGNOFF_OUT=$(SIGNOFF_OUT)
	$(MAKE) window-test
	$(MAKE) port-drop-test
	$(MAKE) register-map-test
	$(MAKE) reset-pulse-test
	$(MAKE) handoff SIGNOFF_OUT=$(SIGNOFF_OUT)

# One sign-off run a target; a top's run reads its engine's report.
SIGNOFF_RUNS = engine engine_eco engine_1100 engine_compact engine_eco_compact detector detector_eco detector_1100 \
               detector_1100b detector_compact detector_eco_compact

signoff-runs: $(addprefix signoff-run-,$(SIGNOFF_RUNS))

signoff-run-detector: signoff-run-engine
signoff-run-detector_eco: signoff-run-engine_eco
signoff-run-detector_1100: signoff-run-engine_1100
signoff-run-detector_1100b: signoff-run-engine_1100
signoff-run-detector_compact: signoff-run-engine_compact
signoff-run-detector_eco_compact: signoff-run-engine_eco_compact

# A run with a row of its own in signoff/pending cannot meet the release
# bars, so it runs without --release and ends OPEN at best.
open_rows   = $(shell grep -c '^$(1):' signoff/pending 2>/dev/null)
run_options = $(if $(filter-out 0,$(call open_rows,$(1))),$(filter-out --release,$(SIGNOFF_OPTIONS)),$(SIGNOFF_OPTIONS))

$(addprefix signoff-run-,$(SIGNOFF_RUNS)): signoff-run-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_THREADS) $(call run_options,$*) --out $(SIGNOFF_OUT)/$*

# Release 1.0's two streams, base and ECO
signoff-base: signoff-run-engine signoff-run-detector
signoff-eco: signoff-run-engine_eco signoff-run-detector_eco
signoff-grade: signoff-run-engine_1100 signoff-run-detector_1100 signoff-run-detector_1100b
signoff-compact: signoff-run-engine_compact signoff-run-detector_compact
signoff-eco-compact: signoff-run-engine_eco_compact signoff-run-detector_eco_compact

.PHONY: signoff signoff-runs signoff-base signoff-eco signoff-grade signoff-compact signoff-eco-compact $(addprefix signoff-run-,$(SIGNOFF_RUNS))

# ----------------------------------------------------------------------------
# Released GDS
# ----------------------------------------------------------------------------

# The engines' GDS files in the build folder against the released sha256
# sums: release 1.0's base and ECO files as built on commit eaf71df
# (runs/018), release 1.1's with the grade's, as built on commit e3f0f53
# (runs/020), release 1.2's, as built on commit 83ea5fd (runs/022), release
# 1.3's with the compact derivative's, as built on commit f2743c5
# (runs/025), and release 1.4's with the compact ECO revision's, as built on
# commit 6dc7579 (runs/027). The builds share flow scripts, so a rebuild
# must give the same engines byte for byte; a missing or different file
# fails. The tops of these releases hold the register port that the
# det_clk reset drop replaced (specification, section 8), so their lines
# stay in the files as the record and are not checked. make signoff checks
# release 1.0 once the base and ECO are built, releases 1.0 and 1.1 once
# the grade is, 1.0 to 1.2 once revision B is, 1.0 to 1.3 once the compact
# derivative is, and every release after its ECO revision.
RELEASE_GDS_SUMS  ?= runs/release-1.0.sha256 runs/release-1.1.sha256 runs/release-1.2.sha256 runs/release-1.3.sha256 \
                     runs/release-1.4.sha256
RELEASE_GDS_FILES  = /engine/engine.gds

release-gds:
	for sums in $(RELEASE_GDS_SUMS); do \
	  echo "$$sums:"; grep -F '$(RELEASE_GDS_FILES)' $$sums | sha256sum --check --strict \
	    || { echo "release-gds: $$sums not met"; exit 1; }; \
	done

.PHONY: release-gds

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

# Pictures of both routed levels for the documents, from the base build, or
# from the grade's with GRADE=1100 (NAME_1100.svg)
PICTURE_LEFS = $(TECH_LEF) $(SC_LEF) $(MEMORY_LEF_FILES)
PICTURE_GRADE = $(if $(filter 1100,$(GRADE)),$(GRADE) MHz grade$(comma) )$(if $(filter compact,$(GRADE)),compact derivative$(comma) )
PICTURE_DIR  ?= doc/images

picture:
	mkdir -p $(PICTURE_DIR)
	PICTURE_DEF=$(BUILD)/detector/12_final.def PICTURE_LEFS="$(PICTURE_LEFS) $(BUILD)/engine/engine.lef" \
	  PICTURE_FILE=$(PICTURE_DIR)/detector$(GRADE_SUFFIX).svg PICTURE_STRAPS=M9 PICTURE_BIN=1 PICTURE_SCALE=2 \
	  PICTURE_TITLE="detector, $(PICTURE_GRADE)routed, M9 straps:" openroad -python -exit flow/layout_svg.py
	PICTURE_DEF=$(BUILD)/engine/12_final.def PICTURE_LEFS="$(PICTURE_LEFS)" \
	  PICTURE_FILE=$(PICTURE_DIR)/engine$(GRADE_SUFFIX).svg PICTURE_STRAPS=M7 PICTURE_BIN=2 PICTURE_SCALE=5 \
	  PICTURE_TITLE="engine, $(PICTURE_GRADE)routed, M7 straps:" openroad -python -exit flow/layout_svg.py

.PHONY: picture

# ----------------------------------------------------------------------------
# Scan shift and reset simulation
# ----------------------------------------------------------------------------

OWN_DIR = build/own$(GRADE_SUFFIX)

SCAN_SHIFT_BLOCK =
ifeq ($(LEVEL),detector)
# With the four engine netlists linked in, Verilator wrote 178 C++ files
# and had compiled 3 of them some six minutes later on three threads. The
# engines stand in instead with the chain lengths and inversions of their
# own netlist, which LEVEL=engine simulates in full.
SCAN_SHIFT_BLOCK = --block-def $(ENGINE_DIR)/8_place.def --block-chains $(ENGINE_DIR)/scan_chains.txt \
  --block-lef $(TECH_LEF) $(SC_LEF) $(MEMORY_LEF_FILES) --blocks stand-in
endif

# Reads the placed level, or SCAN_SHIFT_DEF, as it stands and never
# rebuilds it.
SCAN_SHIFT_DEF ?= $(RESULTS_DIR)/8_place.def

scan-shift:
	python3 flow/scan_shift.py --level $(LEVEL) --def $(SCAN_SHIFT_DEF) --chains $(RESULTS_DIR)/scan_chains.txt \
	  --lef $(CHECK_LEFS) $(SCAN_SHIFT_BLOCK) --cells $(PLATFORM_DIR)/verilog/stdcell \
	  --liberty $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib --macros $(wildcard macros/*.sv) \
	  --threads $(THREADS) --out $(OWN_DIR)/scan_shift/$(LEVEL)

# RESET_ROOT names another copy of rtl/, macros/ and design.json.
RESET_ROOT ?= .
RESET_OUT  ?= $(OWN_DIR)/reset_sim

reset-sim:
	python3 flow/reset_sim.py --simulate "$(SIMULATE)" --cells $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	  --root $(RESET_ROOT) --out $(RESET_OUT)

.PHONY: scan-shift reset-sim

# ----------------------------------------------------------------------------
# Testbench in the four-state simulator
# ----------------------------------------------------------------------------

# Every run of design.json's bench, on the RTL, with the kit's clock gate
# model where it lies; sign-off runs the same bench in Verilator.
BENCH_OUT = build/own/bench_sim

bench-sim:
	mkdir -p $(BENCH_OUT)
	python3 -c 'import json; d = json.load(open("design.json")); \
	  print("\n".join([d["bench"]["files"][0]] + [f for f in d["files"] if "det_pkg" in f] \
	  + [f for f in d["files"] if "det_pkg" not in f] + ["macros/*.sv"] + d["bench"]["files"][1:]))' \
	  | while read pattern; do ls $$pattern; done > $(BENCH_OUT)/files.f
	echo $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v >> $(BENCH_OUT)/files.f
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
	  | while read plusargs; do \
	    name=$$(echo $$plusargs | tr -d '+=' | tr ' ' '_'); \
	    $(SIMULATE) -f $(BENCH_OUT)/files.f --top detector_tb --seed 1 $$plusargs +period_ns=0.952 \
	      > $(BENCH_OUT)/$$name.log 2>&1 || { echo "$$plusargs: simulator failed, see $(BENCH_OUT)/$$name.log"; exit 1; }; \
	    tail -1 $(BENCH_OUT)/$$name.log | grep -qx 'BENCH PASS' || { echo "$$plusargs: no BENCH PASS"; exit 1; }; \
	    echo "$$plusargs: BENCH PASS"; \
	  done

.PHONY: bench-sim

# ----------------------------------------------------------------------------
# Forward loop budget
# ----------------------------------------------------------------------------

# The loop's worst metric and offset paths at the slow corner, from the
# synthesized engine without wires (specification, section 3.1)
LOOP_BUDGET_DIR = $(OWN_DIR)/loop_budget

loop-budget:
	mkdir -p $(LOOP_BUDGET_DIR)
	SYNTH_NETLIST=$(BUILD)/engine/synth/synth.v sta -no_init -exit flow/loop_budget.tcl > $(LOOP_BUDGET_DIR)/paths.txt
	grep -E '^(state flops|=== |.*slack)' $(LOOP_BUDGET_DIR)/paths.txt

.PHONY: loop-budget
