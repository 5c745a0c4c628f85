# ============================================================================
# power.mk -- workload activity, power estimates by stage, power breakdown
# ============================================================================

# The locked workload run of design.json's bench on the RTL, with
# flow/power_vcd.sv beside it as a second top, dumps the ports of engine 0
# and of the detector (specification, section 17.2).
POWER_VCD_DIR  = build/power_vcd
POWER_VCD      = $(POWER_VCD_DIR)/$(if $(filter detector,$(LEVEL)),detector,engine).vcd
POWER_SCOPE    = $(if $(filter detector,$(LEVEL)),detector_tb/dut,detector_tb/dut/g_engine[0]/u_engine)
export POWER_VCD POWER_SCOPE

# Synthesis with a power weight reads the level's activity (flow/lp.mk).
ifneq ($(SYNTH_ACTIVITY),)
synth: $(SYNTH_ACTIVITY)
endif

$(POWER_VCD_DIR)/%.vcd: flow/power_vcd.sv design.json $(wildcard tb/*.sv rtl/*/*.sv macros/*.sv)
	mkdir -p $(POWER_VCD_DIR)
	python3 -c 'import json; d = json.load(open("design.json")); \
	  print("\n".join([d["bench"]["files"][0]] + [f for f in d["files"] if "det_pkg" in f] \
	  + [f for f in d["files"] if "det_pkg" not in f] + ["macros/*.sv"] + d["bench"]["files"][1:]))' \
	  | while read pattern; do ls $$pattern; done > $(POWER_VCD_DIR)/files.f
	echo $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v >> $(POWER_VCD_DIR)/files.f
	echo flow/power_vcd.sv >> $(POWER_VCD_DIR)/files.f
	$(SIMULATE) -f $(POWER_VCD_DIR)/files.f --top detector_tb --top power_vcd --seed 1 +test=workload \
	  +period_ns=0.952 +power_vcd=$@ +power_scope=$* > $(POWER_VCD_DIR)/$*.log 2>&1 \
	  || { echo "power-vcd: simulator failed, see $(POWER_VCD_DIR)/$*.log"; exit 1; }
	tail -1 $(POWER_VCD_DIR)/$*.log | grep -qx 'BENCH PASS' || { echo "power-vcd: no BENCH PASS"; exit 1; }
	test -s $@

power-vcd: $(POWER_VCD_DIR)/engine.vcd $(POWER_VCD_DIR)/detector.vcd

# The workload power of a saved stage (POWER_STAGE: 8_place, 9_cts,
# 10_global_route, 11_route or 12_final) with wires estimated or extracted,
# into $(RESULTS_DIR)/power_STAGE.txt, for comparisons at one stage.
POWER_STAGE ?= 8_place
export POWER_STAGE

power-estimate: $(POWER_VCD)
	$(STAGE) --name power_$(POWER_STAGE) --folder $(RESULTS_DIR) \
	  --inputs $(RESULTS_DIR)/$(POWER_STAGE).odb flow/power_estimate.tcl $(POWER_VCD) $(LAYOUT_INPUTS) \
	  --settings $(LAYOUT_SETTINGS) RCX_RULES POWER_STAGE POWER_SCOPE \
	  --outputs $(RESULTS_DIR)/power_$(POWER_STAGE).txt -- \
	  env INPUT_DB=$(RESULTS_DIR)/$(POWER_STAGE).odb CORNER=$(TYPICAL_CORNER) DET_SDC_MODE=func \
	  POWER_REPORT=$(RESULTS_DIR)/power_$(POWER_STAGE).txt $(LAYOUT) flow/power_estimate.tcl
	cat $(RESULTS_DIR)/power_$(POWER_STAGE).txt

# Sign-off's power figures of the runs named in POWER_RUNS, by cell class
# and unit, side by side (runs/028).
POWER_RUNS ?= $(SIGNOFF_OUT)/engine $(SIGNOFF_OUT)/detector

power-breakdown:
	python3 flow/power_breakdown.py $(POWER_RUNS)

.PHONY: power-vcd power-estimate power-breakdown

# Bounds of the levers on a finished level with a sign-off run's parasitics
# and activity (flow/power_probe.tcl): the engine of the base by default.
PROBE_RUN ?= $(SIGNOFF_OUT)/$(DESIGN_TOP)$(GRADE_SUFFIX)
PROBE_OUT  = $(RESULTS_DIR)/power_probe

power-probe:
	mkdir -p $(PROBE_OUT)
	env INPUT_DB=$(RESULTS_DIR)/12_final.odb CORNER=$(TYPICAL_CORNER) DET_SDC_MODE=func \
	  PROBE_RUN=$(PROBE_RUN) PROBE_OUT=$(PROBE_OUT) $(LAYOUT) flow/power_probe.tcl > $(PROBE_OUT)/wires.log 2>&1 \
	  || { echo "power-probe: failed, see $(PROBE_OUT)/wires.log"; exit 1; }
	env INPUT_DB=$(RESULTS_DIR)/12_final.odb CORNER=$(TYPICAL_CORNER) DET_SDC_MODE=func PROBE_WIRES=0 \
	  PROBE_RUN=$(PROBE_RUN) PROBE_OUT=$(PROBE_OUT) $(LAYOUT) flow/power_probe.tcl > $(PROBE_OUT)/pins.log 2>&1 \
	  || { echo "power-probe: failed, see $(PROBE_OUT)/pins.log"; exit 1; }
	{ grep '^power probe:' $(PROBE_OUT)/wires.log; grep '^PROBE' $(PROBE_OUT)/wires.log; \
	  grep '^PROBE' $(PROBE_OUT)/pins.log | sed 's/as signed off /without wires  /'; } | tee $(PROBE_OUT)/probe.txt
	test $$(grep -c '^PROBE' $(PROBE_OUT)/probe.txt) -eq 7

.PHONY: power-probe
