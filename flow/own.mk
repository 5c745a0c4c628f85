# ============================================================================
# own.mk -- flat timing and summed static drop of both levels
# ============================================================================

ENGINE_INSTANCES = $(foreach index,$(shell seq 0 $$(($(N_ENGINES) - 1))),g_engine[$(index)].u_engine)

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

# Reads the hand-off views as they stand and never rebuilds them, so run
# 'make LEVEL=engine handoff-views' and 'make LEVEL=detector handoff-views'
# first.
FLAT_DIR         = $(BUILD)/flat_timing
FLAT_TOP_VIEWS   = $(BUILD)/detector/handoff
FLAT_ENGINE_VIEWS = $(ENGINE_DIR)/handoff
FLAT_SDC         = constraints/detector.sdc
PORT_SKEW_LIMIT  = 30
# Setup floor of func mode at the slow corner, in ps, where a part keeps
# room for a later ECO (the low-power revision's +18 ps, flow/lp.mk);
# empty: slack must only not be negative.
FLAT_SETUP_FLOOR ?=

export FLAT_TOP        = detector
export ENGINE_MODULE   = engine
export FLAT_CLOCK      = det_clk
export FLAT_PORTS      = smp_* apr_* ext_*
export ENGINE_INSTANCES

FLAT_SETTINGS    = FLAT_TOP ENGINE_MODULE FLAT_CLOCK FLAT_PORTS ENGINE_INSTANCES SLOW_CORNER FAST_CORNER \
                   TYPICAL_CORNER SLOW_LIB_FILES FAST_LIB_FILES TYPICAL_LIB_FILES MEMORY_LIB_FILES DET_CLK_PERIOD_PS

# flat_session CORNER, MODE, CHECK
define flat_session
	$(STAGE) --name flat_$(2)_$(1) --folder $(FLAT_DIR) \
	  --inputs flow/flat_timing.tcl $(FLAT_SDC) $(MEMORY_LIB_FILES) \
	    $(FLAT_TOP_VIEWS)/detector.v $(FLAT_TOP_VIEWS)/detector_$(1).spef \
	    $(FLAT_ENGINE_VIEWS)/engine.v $(FLAT_ENGINE_VIEWS)/engine_$(1).spef \
	  --settings $(FLAT_SETTINGS) \
	  --outputs $(FLAT_DIR)/$(2)_$(1).summary $(FLAT_DIR)/$(2)_$(1).rpt -- \
	  env CORNER=$(1) DET_SDC_MODE=$(2) FLAT_CHECK=$(3) FLAT_DIR=$(FLAT_DIR) SDC_FILE=$(FLAT_SDC) \
	    TOP_NETLIST=$(FLAT_TOP_VIEWS)/detector.v TOP_SPEF=$(FLAT_TOP_VIEWS)/detector_$(1).spef \
	    ENGINE_NETLIST=$(FLAT_ENGINE_VIEWS)/engine.v ENGINE_SPEF=$(FLAT_ENGINE_VIEWS)/engine_$(1).spef \
	    $(LAYOUT) flow/flat_timing.tcl
endef

FLAT_SESSIONS    = func_$(SLOW_CORNER) shift_$(SLOW_CORNER) func_$(FAST_CORNER) shift_$(FAST_CORNER)

# Each session leaves one line of key=value pairs. A session without its
# line, a field that is not a number, negative slack, setup in func mode
# below FLAT_SETUP_FLOOR, an unconstrained endpoint, a driver without
# parasitics or a port register too far from the port registers' mean
# arrival fails.
define FLAT_VERDICT
BEGIN {
  count = split("wns_ps tns_ps failing unconstrained annotated unannotated partial port_registers port_offset_ps seconds", keys, " ")
}
{
  lines[FILENAME]++
  split("", value)
  for (i = 1; i <= NF; i++) {
    if (split($$i, pair, "=") != 2) {
      value["broken"] = $$i
    }
    value[pair[1]] = pair[2]
  }
  reasons = ""
  if ("broken" in value) {
    reasons = reasons ", unread field " value["broken"]
  }
  for (k = 1; k <= count; k++) {
    if (!(keys[k] in value) || value[keys[k]] !~ /^-?[0-9]+(\.[0-9]+)?$$/) {
      reasons = reasons ", no number for " keys[k]
    }
  }
  if (FILENAME !~ ("/" value["mode"] "_" value["corner"] "\\.summary$$")) {
    reasons = reasons ", a summary of another session"
  }
  if (reasons == "") {
    if (value["wns_ps"] + 0 < 0) reasons = reasons ", negative slack"
    else if (floor != "" && value["mode"] == "func" && value["check"] == "setup" && value["wns_ps"] + 0 < floor + 0)
      reasons = reasons ", setup " value["wns_ps"] " ps below the floor of " floor " ps"
    if (value["failing"] + 0 > 0) reasons = reasons ", " value["failing"] " failing endpoints"
    if (value["unconstrained"] + 0 > 0) reasons = reasons ", " value["unconstrained"] " unconstrained endpoints"
    if (value["unannotated"] + value["partial"] > 0) reasons = reasons ", drivers without parasitics"
    if (value["annotated"] + 0 <= 0) reasons = reasons ", no parasitics read"
    if (value["port_registers"] + 0 <= 0) reasons = reasons ", no port registers found"
    if (value["port_offset_ps"] + 0 > limit) reasons = reasons ", a port register " value["port_offset_ps"] " ps from the mean"
  }
  verdict = reasons == "" ? "pass" : "FAIL" reasons
  if (reasons != "") failed = 1
  printf "%-6s %-3s %-5s  wns %8s ps  tns %9s ps  failing %5s  annotated %7s  ports %3s within %5s ps  %6s s  %s\n", \
    value["mode"], value["corner"], value["check"], value["wns_ps"], value["tns_ps"], value["failing"], \
    value["annotated"], value["port_registers"], value["port_offset_ps"], value["seconds"], verdict
}
END {
  for (f = 1; f < ARGC; f++) {
    if (lines[ARGV[f]] != 1) {
      printf "%s: %d lines, expected one\n", ARGV[f], lines[ARGV[f]]
      failed = 1
    }
  }
  print (failed ? "FLAT TIMING FAIL" : "FLAT TIMING PASS")
  exit failed
}
endef
export FLAT_VERDICT

define flat_verdict
	@for session in $(FLAT_SESSIONS); do \
	  test -s $(FLAT_DIR)/$$session.summary || { echo "$$session: no summary in $(FLAT_DIR)"; exit 1; }; \
	done
	@awk -v limit=$(PORT_SKEW_LIMIT) -v floor=$(FLAT_SETUP_FLOOR) "$$FLAT_VERDICT" $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/$(session).summary) \
	  > $(FLAT_DIR)/verdict.txt; status=$$?; cat $(FLAT_DIR)/verdict.txt; exit $$status
endef

flat-timing:
	$(call flat_session,$(SLOW_CORNER),func,setup)
	$(call flat_session,$(SLOW_CORNER),shift,setup)
	$(call flat_session,$(FAST_CORNER),func,hold)
	$(call flat_session,$(FAST_CORNER),shift,hold)
	$(flat_verdict)

# The verdict alone, on the summaries already in FLAT_DIR
flat-verdict:
	$(flat_verdict)

.PHONY: flat-timing flat-verdict

# ----------------------------------------------------------------------------
# Summed static drop
# ----------------------------------------------------------------------------

# Each level's sign-off output folder, or its ir/ and report.json apart
ENGINE_SIGNOFF   ?= build/signoff/engine$(GRADE_SUFFIX)
DETECTOR_SIGNOFF ?= build/signoff/detector$(GRADE_SUFFIX)
ENGINE_IR        ?= $(ENGINE_SIGNOFF)/ir
ENGINE_REPORT    ?= $(ENGINE_SIGNOFF)/report.json
DETECTOR_IR      ?= $(DETECTOR_SIGNOFF)/ir
DETECTOR_REPORT  ?= $(DETECTOR_SIGNOFF)/report.json
SUMMED_DROP_DIR  = $(BUILD)/summed_drop

# Specification, section 10.4: 2% of 0.7 V, 0.5% of it in the engine
SUPPLY_VOLTAGE   = 0.7
STATIC_DROP_PCT  = 2.0

summed-drop:
	mkdir -p $(SUMMED_DROP_DIR)
	python3 flow/summed_drop.py --supply $(SUPPLY_VOLTAGE) --limit-pct $(STATIC_DROP_PCT) \
	  --engine-ir $(ENGINE_IR) --engine-report $(ENGINE_REPORT) \
	  --top-ir $(DETECTOR_IR) --top-report $(DETECTOR_REPORT) \
	  --engines $(foreach instance,$(ENGINE_INSTANCES),'$(instance)') > $(SUMMED_DROP_DIR)/summed_drop.txt; \
	  status=$$?; cat $(SUMMED_DROP_DIR)/summed_drop.txt; exit $$status

.PHONY: summed-drop
