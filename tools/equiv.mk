# ============================================================================
# equiv.mk -- eqcheck of the hand-off netlist against the RTL
# ============================================================================

REFERENCE       = gatesyn ref
EQUIVALENCE     = eqcheck --config

EQUIV_OUT      ?= build/equiv$(GRADE_SUFFIX)
EQUIV_NETLIST   = $(RESULTS_DIR)/handoff/$(DESIGN_TOP).v
EQUIV_STAGES    = $(SYNTH_DIR)/stages
EQUIV_BUDGET_S ?= 600
EQUIV_LIBS      = $(LIB_FILES) $(MACRO_LIB_FILES)
EQUIV_PORTS_OFF = $(SCAN_OUT)
EQUIV_GOLDEN_X  = free

# The RTL leaves the default arms of its parallel cases and the extrinsic
# FIFO's read past entry 5 as x, which the netlist may fill as it likes.
ifeq ($(LEVEL),detector)
EQUIV_GOLDEN_X  = dont_care
endif

comma           = ,
quoted          = $(subst $(eval) ,$(comma) ,$(foreach word,$(1),'$(word)'))
alternatives    = $(subst $(eval) ,|,$(strip $(1)))

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------

# The engine view that the top's synthesis read stands in for each engine,
# so that the stages, which name that cell, guide the top's proof too.
# The clocks follow from the design's JSON in the recipe.
define EQUIV_JOB
input_paths: ['in/reference.v', 'in/netlist.v']
verilog_design1_top: '$(DESIGN_TOP)'
verilog_design2_top: '$(DESIGN_TOP)'
liberty_files: [$(call quoted,$(foreach lib,$(EQUIV_LIBS),in/libs/$(notdir $(lib))))]
mode: replace
golden_x: $(EQUIV_GOLDEN_X)
coarse_cells: true
constants: {$(SCAN_ENABLE): 0}
hints: ['in/stages']
threads: $(THREADS)
budget_wall_s: $(EQUIV_BUDGET_S)
report_json: 'report.json'
log_file: 'eqcheck.log'
endef

EQUIV_CLOCKS    = import json, sys; \
                  clocks = [clock["port"] for clock in json.load(open(sys.argv[1]))["clocks"]]; \
                  print("clock: %s" % clocks); \
                  print("control_rule: off" if len(clocks) > 1 else "")

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

# Reads the hand-off netlist and the synthesis stages as they stand and
# never rebuilds them. eqcheck refuses paths through symbolic links, such
# as build/, and inputs in its own folder, so it runs in the resolved
# folder with everything it reads one level down. Only exit 0 passes.
equiv: export EQUIV_JOB_TEXT = $(EQUIV_JOB)
equiv:
	@test -s $(EQUIV_NETLIST) || { echo "equiv $(LEVEL): no netlist $(EQUIV_NETLIST)"; exit 1; }
	@test -s $(EQUIV_STAGES)/ladder.txt || { echo "equiv $(LEVEL): no stages in $(EQUIV_STAGES)"; exit 1; }
	@test $(EQUIV_NETLIST) -nt $(EQUIV_STAGES)/ladder.txt || \
	  { echo "equiv $(LEVEL): $(EQUIV_NETLIST) is older than the synthesis stages"; exit 1; }
	@set -e; start=$$(date +%s); \
	folder=$$(realpath -m $(EQUIV_OUT)/$(LEVEL)); \
	rm -rf $$folder; mkdir -p $$folder/in/libs; \
	cp -r $(EQUIV_STAGES) $$folder/in/stages; \
	cp $(EQUIV_LIBS) $$folder/in/libs; \
	{ printf '%s\n' "$$EQUIV_JOB_TEXT"; python3 -c '$(EQUIV_CLOCKS)' $(DESIGN_JSON); } | grep -v '^$$' > $$folder/job.yaml; \
	\
	$(REFERENCE) --top $(DESIGN_TOP) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
	  $(foreach box,$(SYNTH_BLACKBOXES),--blackbox $(box)) $(foreach port,$(EQUIV_PORTS_OFF),--remove-port $(port)) \
	  --ignore-assertions --threads $(THREADS) --findings $$folder/in/findings.txt \
	  -o $$folder/in/reference.v $(DESIGN_FILES) > $$folder/reference.log 2>&1 \
	  || { echo "equiv $(LEVEL): no reference, see $$folder/reference.log"; exit 1; }; \
	\
	perl -0pe 's/^(module\s+\S+\s*\()(.*?)(\);)/$$1 . join(",", grep { !m{^\s*($(call alternatives,$(EQUIV_PORTS_OFF)))\s*$$} } split(m{,}, $$2)) . $$3/mse; \
	  s/^(\s*)output(\s+\[\d+:\d+\])?(\s+($(call alternatives,$(EQUIV_PORTS_OFF)));)/$$1wire$$2$$3/mg' \
	  $(EQUIV_NETLIST) > $$folder/in/netlist.v; \
	\
	status=0; (cd $$folder && $(EQUIVALENCE) job.yaml > run.log 2>&1) || status=$$?; \
	grep -h 'Verdict:' $$folder/run.log | tail -1; \
	echo "equiv $(LEVEL): exit $$status after $$(( $$(date +%s) - start )) s, job in $$folder"; \
	test $$status -eq 0

.PHONY: equiv
