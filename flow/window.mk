# ============================================================================
# window.mk -- register writes at a det_clk reset, both revisions
# ============================================================================

WINDOW_OUT      = build/window
WINDOW_CELLS    = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
WINDOW_LIBERTY  = $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
WINDOW_REVB_RTL = build/revb/source/rtl

# One run, chosen by these four
WINDOW_RTL      ?= rtl
WINDOW_REVISION ?= base
WINDOW_PERIOD   ?= 0.952
WINDOW_NAME     ?= $(WINDOW_REVISION)

# window_files RTL: bench package, det_pkg, the rest of the RTL, macro
# models and the bench, in compile order
define window_files
{ echo tb/detector_tb_pkg.sv; echo $(1)/common/det_pkg.sv; \
  ls $(1)/common/*.sv $(1)/engine/*.sv $(1)/detector/*.sv | grep -v '/det_pkg\.sv$$'; \
  ls macros/*.sv; echo tb/reset_window_tb.sv; }
endef

# ----------------------------------------------------------------------------
# Four-state simulator
# ----------------------------------------------------------------------------

window-run:
	mkdir -p $(WINDOW_OUT)/$(WINDOW_NAME)
	$(call window_files,$(WINDOW_RTL)) > $(WINDOW_OUT)/$(WINDOW_NAME)/files.f
	echo $(WINDOW_CELLS) >> $(WINDOW_OUT)/$(WINDOW_NAME)/files.f
	$(SIMULATE) -f $(WINDOW_OUT)/$(WINDOW_NAME)/files.f --top reset_window_tb --seed 1 \
	  +revision=$(WINDOW_REVISION) +period_ns=$(WINDOW_PERIOD) > $(WINDOW_OUT)/$(WINDOW_NAME)/run.log 2>&1; \
	  status=$$?; grep '^point' $(WINDOW_OUT)/$(WINDOW_NAME)/run.log; \
	  test $$status -eq 0 || { echo "$(WINDOW_NAME): simulator failed, see $(WINDOW_OUT)/$(WINDOW_NAME)/run.log"; exit 1; }
	tail -1 $(WINDOW_OUT)/$(WINDOW_NAME)/run.log | grep -qx 'BENCH PASS' \
	  || { echo "$(WINDOW_NAME): no BENCH PASS, see $(WINDOW_OUT)/$(WINDOW_NAME)/run.log"; exit 1; }
	@echo "$(WINDOW_NAME): BENCH PASS"

# Each revision's RTL with its own expectations, at both det_clk periods
window-test:
	$(MAKE) --no-print-directory revb-source
	$(MAKE) --no-print-directory window-run WINDOW_RTL=rtl WINDOW_REVISION=base WINDOW_PERIOD=0.952 WINDOW_NAME=base_952
	$(MAKE) --no-print-directory window-run WINDOW_RTL=rtl WINDOW_REVISION=base WINDOW_PERIOD=0.909 WINDOW_NAME=base_909
	$(MAKE) --no-print-directory window-run WINDOW_RTL=$(WINDOW_REVB_RTL) WINDOW_REVISION=b WINDOW_PERIOD=0.909 WINDOW_NAME=revb_909
	$(MAKE) --no-print-directory window-run WINDOW_RTL=$(WINDOW_REVB_RTL) WINDOW_REVISION=b WINDOW_PERIOD=0.952 WINDOW_NAME=revb_952

# ----------------------------------------------------------------------------
# Port drop bench
# ----------------------------------------------------------------------------

PORT_DROP_OUT       = build/port_drop

# One run, chosen by these four
PORT_DROP_RTL      ?= rtl
PORT_DROP_REVISION ?= base
PORT_DROP_PERIOD   ?= 0.952
PORT_DROP_NAME     ?= $(PORT_DROP_REVISION)

# The reset window bench's file list with this bench in its place
define port_drop_files
{ $(call window_files,$(1)) | grep -vx 'tb/reset_window_tb\.sv'; echo tb/port_drop_tb.sv; }
endef

port-drop-run:
	mkdir -p $(PORT_DROP_OUT)/$(PORT_DROP_NAME)
	$(call port_drop_files,$(PORT_DROP_RTL)) > $(PORT_DROP_OUT)/$(PORT_DROP_NAME)/files.f
	echo $(WINDOW_CELLS) >> $(PORT_DROP_OUT)/$(PORT_DROP_NAME)/files.f
	$(SIMULATE) -f $(PORT_DROP_OUT)/$(PORT_DROP_NAME)/files.f --top port_drop_tb --seed 1 \
	  +revision=$(PORT_DROP_REVISION) +period_ns=$(PORT_DROP_PERIOD) > $(PORT_DROP_OUT)/$(PORT_DROP_NAME)/run.log 2>&1; \
	  status=$$?; grep '^point' $(PORT_DROP_OUT)/$(PORT_DROP_NAME)/run.log; \
	  test $$status -eq 0 || { echo "$(PORT_DROP_NAME): simulator failed, see $(PORT_DROP_OUT)/$(PORT_DROP_NAME)/run.log"; exit 1; }
	tail -1 $(PORT_DROP_OUT)/$(PORT_DROP_NAME)/run.log | grep -qx 'BENCH PASS' \
	  || { echo "$(PORT_DROP_NAME): no BENCH PASS, see $(PORT_DROP_OUT)/$(PORT_DROP_NAME)/run.log"; exit 1; }
	@echo "$(PORT_DROP_NAME): BENCH PASS"

# Both revisions with the same outcomes, at both det_clk periods
port-drop-test:
	$(MAKE) --no-print-directory revb-source
	$(MAKE) --no-print-directory port-drop-run PORT_DROP_RTL=rtl PORT_DROP_REVISION=base PORT_DROP_PERIOD=0.952 PORT_DROP_NAME=base_952
	$(MAKE) --no-print-directory port-drop-run PORT_DROP_RTL=rtl PORT_DROP_REVISION=base PORT_DROP_PERIOD=0.909 PORT_DROP_NAME=base_909
	$(MAKE) --no-print-directory port-drop-run PORT_DROP_RTL=$(WINDOW_REVB_RTL) PORT_DROP_REVISION=b PORT_DROP_PERIOD=0.909 PORT_DROP_NAME=revb_909
	$(MAKE) --no-print-directory port-drop-run PORT_DROP_RTL=$(WINDOW_REVB_RTL) PORT_DROP_REVISION=b PORT_DROP_PERIOD=0.952 PORT_DROP_NAME=revb_952

# ----------------------------------------------------------------------------
# Register map bench
# ----------------------------------------------------------------------------

REGISTER_MAP_OUT       = build/register_map

# One run, chosen by these four
REGISTER_MAP_RTL      ?= rtl
REGISTER_MAP_REVISION ?= base
REGISTER_MAP_PERIOD   ?= 0.952
REGISTER_MAP_NAME     ?= $(REGISTER_MAP_REVISION)

# The reset window bench's file list with this bench in its place
define register_map_files
{ $(call window_files,$(1)) | grep -vx 'tb/reset_window_tb\.sv'; echo tb/register_map_tb.sv; }
endef

register-map-run:
	mkdir -p $(REGISTER_MAP_OUT)/$(REGISTER_MAP_NAME)
	$(call register_map_files,$(REGISTER_MAP_RTL)) > $(REGISTER_MAP_OUT)/$(REGISTER_MAP_NAME)/files.f
	echo $(WINDOW_CELLS) >> $(REGISTER_MAP_OUT)/$(REGISTER_MAP_NAME)/files.f
	$(SIMULATE) -f $(REGISTER_MAP_OUT)/$(REGISTER_MAP_NAME)/files.f --top register_map_tb --seed 1 \
	  +revision=$(REGISTER_MAP_REVISION) +period_ns=$(REGISTER_MAP_PERIOD) > $(REGISTER_MAP_OUT)/$(REGISTER_MAP_NAME)/run.log 2>&1; \
	  status=$$?; grep '^check' $(REGISTER_MAP_OUT)/$(REGISTER_MAP_NAME)/run.log; \
	  test $$status -eq 0 || { echo "$(REGISTER_MAP_NAME): simulator failed, see $(REGISTER_MAP_OUT)/$(REGISTER_MAP_NAME)/run.log"; exit 1; }
	tail -1 $(REGISTER_MAP_OUT)/$(REGISTER_MAP_NAME)/run.log | grep -qx 'BENCH PASS' \
	  || { echo "$(REGISTER_MAP_NAME): no BENCH PASS, see $(REGISTER_MAP_OUT)/$(REGISTER_MAP_NAME)/run.log"; exit 1; }
	@echo "$(REGISTER_MAP_NAME): BENCH PASS"

# The base at 1.05 GHz and revision B at 1.1 GHz, each with its own access
# length
register-map-test:
	$(MAKE) --no-print-directory revb-source
	$(MAKE) --no-print-directory register-map-run REGISTER_MAP_RTL=rtl REGISTER_MAP_REVISION=base REGISTER_MAP_PERIOD=0.952 REGISTER_MAP_NAME=base_952
	$(MAKE) --no-print-directory register-map-run REGISTER_MAP_RTL=$(WINDOW_REVB_RTL) REGISTER_MAP_REVISION=b REGISTER_MAP_PERIOD=0.909 REGISTER_MAP_NAME=revb_909

# ----------------------------------------------------------------------------
# Verilator
# ----------------------------------------------------------------------------

# Verilator cannot read the kit's table primitives, so the clock gate's
# model is made from its Liberty group, as the scan shift check does.
window-verilator:
	$(MAKE) --no-print-directory revb-source
	mkdir -p $(WINDOW_OUT)/verilator
	python3 -c 'import sys; sys.path.insert(0, "flow"); import scan_shift; \
	  scan_shift.liberty_models("$(WINDOW_LIBERTY)", {"ICGx1_ASAP7_75t_R"}, "$(WINDOW_OUT)/verilator/clock_gate_cell.v")'
	for run in base:rtl b:$(WINDOW_REVB_RTL); do \
	  revision=$${run%%:*}; root=$${run#*:}; build=$(WINDOW_OUT)/verilator/$$revision; \
	  $(call window_files,$$root) > $$build.f; \
	  echo $(WINDOW_OUT)/verilator/clock_gate_cell.v >> $$build.f; \
	  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --Mdir $$build --top-module reset_window_tb \
	    -f $$build.f > $$build.build.log 2>&1 || { echo "$$revision: Verilator failed, see $$build.build.log"; exit 1; }; \
	  $$build/Vreset_window_tb +revision=$$revision +period_ns=0.909 > $$build.log 2>&1; \
	  grep '^point' $$build.log; \
	  grep -qx 'BENCH PASS' $$build.log && ! grep -q 'BENCH FAIL' $$build.log \
	    || { echo "$$revision: no BENCH PASS, see $$build.log"; exit 1; }; \
	  echo "$$revision: BENCH PASS"; \
	done

.PHONY: window-run window-test window-verilator port-drop-run port-drop-test register-map-run register-map-test

# ----------------------------------------------------------------------------
# Reset pulse bench
# ----------------------------------------------------------------------------

RESET_PULSE_OUT       = build/reset_pulse

# One run, chosen by these four
RESET_PULSE_RTL      ?= rtl
RESET_PULSE_REVISION ?= base
RESET_PULSE_PERIOD   ?= 0.952
RESET_PULSE_NAME     ?= $(RESET_PULSE_REVISION)

# The reset window bench's file list with this bench in its place
define reset_pulse_files
{ $(call window_files,$(1)) | grep -vx 'tb/reset_window_tb\.sv'; echo tb/reset_pulse_tb.sv; }
endef

reset-pulse-run:
	mkdir -p $(RESET_PULSE_OUT)/$(RESET_PULSE_NAME)
	$(call reset_pulse_files,$(RESET_PULSE_RTL)) > $(RESET_PULSE_OUT)/$(RESET_PULSE_NAME)/files.f
	echo $(WINDOW_CELLS) >> $(RESET_PULSE_OUT)/$(RESET_PULSE_NAME)/files.f
	$(SIMULATE) -f $(RESET_PULSE_OUT)/$(RESET_PULSE_NAME)/files.f --top reset_pulse_tb --seed 1 \
	  +revision=$(RESET_PULSE_REVISION) +period_ns=$(RESET_PULSE_PERIOD) > $(RESET_PULSE_OUT)/$(RESET_PULSE_NAME)/run.log 2>&1; \
	  status=$$?; grep '^point' $(RESET_PULSE_OUT)/$(RESET_PULSE_NAME)/run.log; \
	  test $$status -eq 0 || { echo "$(RESET_PULSE_NAME): simulator failed, see $(RESET_PULSE_OUT)/$(RESET_PULSE_NAME)/run.log"; exit 1; }
	tail -1 $(RESET_PULSE_OUT)/$(RESET_PULSE_NAME)/run.log | grep -qx 'BENCH PASS' \
	  || { echo "$(RESET_PULSE_NAME): no BENCH PASS, see $(RESET_PULSE_OUT)/$(RESET_PULSE_NAME)/run.log"; exit 1; }
	@echo "$(RESET_PULSE_NAME): BENCH PASS"

# Both revisions with the same outcomes, at both det_clk periods
reset-pulse-test:
	$(MAKE) --no-print-directory revb-source
	$(MAKE) --no-print-directory reset-pulse-run RESET_PULSE_RTL=rtl RESET_PULSE_REVISION=base RESET_PULSE_PERIOD=0.952 RESET_PULSE_NAME=base_952
	$(MAKE) --no-print-directory reset-pulse-run RESET_PULSE_RTL=rtl RESET_PULSE_REVISION=base RESET_PULSE_PERIOD=0.909 RESET_PULSE_NAME=base_909
	$(MAKE) --no-print-directory reset-pulse-run RESET_PULSE_RTL=$(WINDOW_REVB_RTL) RESET_PULSE_REVISION=b RESET_PULSE_PERIOD=0.909 RESET_PULSE_NAME=revb_909
	$(MAKE) --no-print-directory reset-pulse-run RESET_PULSE_RTL=$(WINDOW_REVB_RTL) RESET_PULSE_REVISION=b RESET_PULSE_PERIOD=0.952 RESET_PULSE_NAME=revb_952

.PHONY: reset-pulse-run reset-pulse-test
