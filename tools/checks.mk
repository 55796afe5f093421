# -----------------------------------------------------------------------------
# checks.mk : four-state reset and scan shift runs in Poppy
# -----------------------------------------------------------------------------

CHECKS_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
CHECKS_BUILD   ?= $(CHECKS_ROOT)/build/checks
CHECKS_THREADS ?= 4
CHECKS_TIMEOUT ?= 900
POPPY          ?= poppy

# =============================================================================
# Sources
# =============================================================================

CHECKS_CELLS  ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECKS_RTL    := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(CHECKS_ROOT)/design.json"))["files"]))')
CHECKS_MACROS := sim/fakeram7_64x256.sv sim/fakeram_256x128.sv
CHECKS_MODELS := $(addprefix $(CHECKS_CELLS)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                   asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
                   asap7sc7p5t_SIMPLE_RVT_TT_201020.v)

# refuse to run without the simulator or the kit's cell models
define checks_tools
	@command -v $(POPPY) > /dev/null || { echo "$@: FAIL, $(POPPY) not found"; exit 1; }
	@for model in $(CHECKS_MODELS); do \
	  test -f $$model || { echo "$@: FAIL, cell model $$model missing"; exit 1; }; \
	done
endef

# The run passes on exit code 0 and a last verdict line of PASS. A time-out,
# a crash or a log without a verdict fails.
define checks_verdict
	@grep -E '^$(2)' $(1) | tail -24
	@grep -E '^ERROR' $(1) | head -20
	@grep -E '^$(2) (PASS|FAIL)' $(1) | tail -1 | grep -qx '$(2) PASS' \
	  || { echo "$@: FAIL, see $(1)"; exit 1; }
	@echo "$@: PASS"
endef

.PHONY: reset-x scan-shift

# =============================================================================
# Reset from X on the RTL
# =============================================================================

# RESET_X_ROOT names the folder whose rtl/ and sim/ are simulated, so that a
# changed copy can be run without touching the sources.
RESET_X_ROOT ?= $(CHECKS_ROOT)
RESET_X_DIR  := $(CHECKS_BUILD)/reset_x

reset-x:
	$(checks_tools)
	mkdir -p $(RESET_X_DIR)
	rm -f $(RESET_X_DIR)/reset_x.log
	printf '%s\n' --timescale 1ns/1ps $(addprefix $(RESET_X_ROOT)/,$(CHECKS_RTL) $(CHECKS_MACROS)) \
	  $(CHECKS_MODELS) $(CHECKS_ROOT)/tb/rmc_reset_x_tb.sv > $(RESET_X_DIR)/files.f
	timeout $(CHECKS_TIMEOUT) $(POPPY) sim -f $(RESET_X_DIR)/files.f --top rmc_reset_x_tb \
	  --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS) --cache $(RESET_X_DIR)/cache --seed 1 \
	  > $(RESET_X_DIR)/reset_x.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ]; then tail -20 $(RESET_X_DIR)/reset_x.log; echo "$@: FAIL, exit $$status"; exit 1; fi
	$(call checks_verdict,$(RESET_X_DIR)/reset_x.log,RESET-X)

# =============================================================================
# Scan shift on the placed netlist
# =============================================================================

SCAN_NETLIST ?= $(or $(PLACED_NETLIST),$(CHECKS_ROOT)/build/rmc_slice/place/rmc_slice.v)
SCAN_DIR     := $(CHECKS_BUILD)/scan_shift

# The kit has cell models for RVT only. LVT and SLVT cells are read as their
# RVT twins, which have the same function.
scan-shift:
	$(checks_tools)
	@test -f $(SCAN_NETLIST) || { echo "$@: FAIL, no netlist $(SCAN_NETLIST) (make place)"; exit 1; }
	mkdir -p $(SCAN_DIR)
	rm -f $(SCAN_DIR)/chains.txt $(SCAN_DIR)/scan_chains.svh $(SCAN_DIR)/scan_shift.log

	python3 $(CHECKS_ROOT)/scripts/scan_chains.py $(SCAN_NETLIST) \
	  $(SCAN_DIR)/chains.txt $(SCAN_DIR)/scan_chains.svh || { echo "$@: FAIL, chain trace"; exit 1; }

	sed -E 's/(_ASAP7_75t_)(SL|L)\b/\1R/g' $(SCAN_NETLIST) > $(SCAN_DIR)/netlist_rvt.v
	@! grep -q -E '_ASAP7_75t_(SL|L)\b' $(SCAN_DIR)/netlist_rvt.v || { echo "$@: FAIL, threshold rename"; exit 1; }
	printf '%s\n' --timescale 1ns/1ps -nospecify +incdir+$(SCAN_DIR) $(addprefix $(CHECKS_ROOT)/,$(CHECKS_MACROS)) \
	  $(CHECKS_MODELS) $(SCAN_DIR)/netlist_rvt.v $(CHECKS_ROOT)/tb/rmc_scan_shift_tb.sv \
	  > $(SCAN_DIR)/files.f
	timeout $(CHECKS_TIMEOUT) $(POPPY) sim -f $(SCAN_DIR)/files.f --top rmc_scan_shift_tb \
	  --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS) --cache $(SCAN_DIR)/cache --seed 1 \
	  > $(SCAN_DIR)/scan_shift.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ]; then tail -20 $(SCAN_DIR)/scan_shift.log; echo "$@: FAIL, exit $$status"; exit 1; fi
	$(call checks_verdict,$(SCAN_DIR)/scan_shift.log,SCAN-SHIFT)
