# -----------------------------------------------------------------------------
# eco1.mk : functional ECO of release 1.1 on release 1.0's routed database
# -----------------------------------------------------------------------------
# Included by the root Makefile after tools/flow.mk and mk/eco1_source.mk.
# The patched RTL is synthesized by tools/synth.tcl with release 1.0's
# settings, scripts/netlist_diff.py finds what it adds to release 1.0's
# netlist, flow/eco_change.tcl builds that into 1.0's database after its own
# ECO stage, and the ECO stage of 1.0 (eco-repair in tools/flow.mk) then
# repairs timing in place. Each stage reruns only when its inputs' content
# changes.

ECO1_FLOW_BUILD := $(FLOW_ROOT)/$(ECO1_BUILD)
ECO1_RTL_PATHS  := $(addprefix $(FLOW_ROOT)/$(ECO1_SRC)/,$(RTL_FILES))
# The stages of release 1.0's flow run for the ECO in a make of their own,
# with the ECO's build folder, which reads none of the rules below.
ECO1_MAKE        = $(MAKE) --no-print-directory FLOW_BUILD=$(ECO1_FLOW_BUILD) RTL_PATHS="$(ECO1_RTL_PATHS)" ECO1_INNER=1

ECO1_SYNTH      := $(ECO1_FLOW_BUILD)/synth/$(FLOW_TOP).v
ECO1_CHANGE_DIR := $(ECO1_FLOW_BUILD)/change
ECO1_CHANGE     := $(ECO1_CHANGE_DIR)/change.tsv
ECO1_RESULTS    := $(ECO1_FLOW_BUILD)/layout/results/asap7/$(FLOW_TOP)/base
ECO1_LOGS       := $(ECO1_FLOW_BUILD)/layout/logs/asap7/$(FLOW_TOP)/base
ECO1_REPORTS    := $(ECO1_FLOW_BUILD)/layout/reports/asap7/$(FLOW_TOP)/base
ECO1_START_DEF  := $(ECO1_FLOW_BUILD)/start/$(FLOW_TOP).def
ECO1_CHANGE_ODB := $(ECO1_RESULTS)/5_3_change.odb
ECO1_ECO_ODB    := $(ECO1_RESULTS)/5_4_eco.odb
ECO1_FINAL_DEF  := $(ECO1_FLOW_BUILD)/final/$(FLOW_TOP).def
ECO1_FINAL_GDS  := $(ECO1_FLOW_BUILD)/final/$(FLOW_TOP).gds
ECO1_FINAL_NETLIST := $(ECO1_FLOW_BUILD)/final/$(FLOW_TOP).v
ECO1_VIEWS      := $(ECO1_FLOW_BUILD)/views
ECO1_STAMPS     := $(ECO1_FLOW_BUILD)/stamps
ECO1_LAYOUT_MAKE = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
                   DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk WORK_HOME=$(ECO1_FLOW_BUILD)/layout \
                   OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS) \
                   SYNTH_NETLIST_FILES=$(ECO1_SYNTH) DONT_USE_CELLS="$(DONT_USE_LAYOUT)"

ifeq ($(ECO1_INNER),)

.PHONY: eco1-synth eco1-diff eco1-change eco1-eco eco1-final eco1 eco1-views

# patched RTL, release 1.0's synthesis settings
eco1-synth: eco1-source
	@$(ECO1_MAKE) synth

$(ECO1_SYNTH): eco1-synth

$(ECO1_STAMPS)/diff.sha: $(ECO1_SYNTH) $(FINAL_DEF) flow-always
	$(call stamp,$(FINAL_NETLIST) $(ECO1_SYNTH) $(FINAL_DEF) scripts/netlist_diff.py,)

$(ECO1_CHANGE): $(ECO1_STAMPS)/diff.sha
	@mkdir -p $(ECO1_CHANGE_DIR)
	python3 $(FLOW_ROOT)/scripts/netlist_diff.py --inserted 'scan_out\[' $(FINAL_NETLIST) $(ECO1_SYNTH) $(FINAL_DEF) $@.new \
	  $(SLOW_LIBS) $(MACRO_LIBS) | tee $(ECO1_CHANGE_DIR)/diff.log
	@mv -f $@.new $@

# the change on 1.0's database after its ECO stage
$(ECO1_STAMPS)/change.sha: $(ECO1_CHANGE) $(ECO_ODB) flow-always
	$(call stamp,$(ECO1_STAMPS)/diff.sha $(ECO1_CHANGE) $(ECO_ODB) flow/eco_change.tcl flow/keep_port_cells.tcl,)

$(ECO1_CHANGE_ODB): $(ECO1_STAMPS)/change.sha
	@rm -rf $(ECO1_RESULTS) $(ECO1_LOGS) $(ECO1_REPORTS)
	@mkdir -p $(ECO1_RESULTS) $(ECO1_LOGS) $(ECO1_REPORTS) $(dir $(ECO1_START_DEF))
	cp $(LAYOUT_RESULTS)/5_route.sdc $(ECO1_RESULTS)/5_route.sdc
	RMC_CHANGE_IN=$(ECO_ODB) RMC_CHANGE_FILE=$(ECO1_CHANGE) RMC_CHANGE_ODB=$@.new RMC_CHANGE_START_DEF=$(ECO1_START_DEF) \
	  $(ECO1_LAYOUT_MAKE) $(LAYOUT_KEEP) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_change.tcl RUN_LOG_NAME_STEM=5_3_change > /dev/null \
	  || { tail -30 $(ECO1_LOGS)/5_3_change.log; exit 1; }
	@grep -h "^eco change:" $(ECO1_LOGS)/5_3_change.log
	@mv -f $@.new $@

# release 1.0's ECO stage repairs timing in place, at FF and then SS
$(ECO1_STAMPS)/eco.sha: $(ECO1_CHANGE_ODB) flow-always
	$(call stamp,$(ECO1_STAMPS)/change.sha $(ECO_HOOKS),$(foreach name,$(sort $(filter RMC_ECO_%,$(.VARIABLES))),$(name)=$($(name))))

$(ECO1_ECO_ODB): $(ECO1_STAMPS)/eco.sha
	@$(ECO1_MAKE) eco-repair ECO_REPAIR_IN=$(ECO1_CHANGE_ODB)

$(ECO1_STAMPS)/final.sha: $(ECO1_ECO_ODB) flow-always
	$(call stamp,$(ECO1_STAMPS)/eco.sha $(FINAL_HOOKS),)

$(ECO1_FINAL_GDS): $(ECO1_STAMPS)/final.sha
	@$(ECO1_MAKE) finish

eco1-diff: $(ECO1_CHANGE)
eco1-change: $(ECO1_CHANGE_ODB)
eco1-eco: $(ECO1_ECO_ODB)
eco1-final: $(ECO1_FINAL_GDS)
eco1: eco1-final

# hand-off views of the ECO's layout, from its finished database
eco1-views: $(ECO1_FINAL_GDS)
	@$(MAKE) --no-print-directory views VIEWS_FROM=$(ECO1_RESULTS)/6_final VIEWS_DIR=$(ECO1_VIEWS)

# =============================================================================
# Own checks on the ECO
# =============================================================================

# The checks of release 1.0, each pointed at the ECO's patched sources,
# layout, views and folders: eco1-check-NAME runs the check NAME.
ECO1_CHECK_VARS = FINAL_DEF=$(ECO1_FINAL_DEF) FINAL_SPEF=$(ECO1_VIEWS)/$(FLOW_TOP).spef \
                  LAYOUT_CHECKS_DIR=$(ECO1_BUILD)/layout_checks LAYOUT_CHECKS_DOC=$(FLOW_ROOT)/$(ECO1_SRC)/doc/skew_schedule.rst \
                  RTL_PATHS="$(ECO1_RTL_PATHS)" \
                  EQUIV_STAGES=$(ECO1_FLOW_BUILD)/synth/stages \
                  EQUIV_DIR=$(ECO1_FLOW_BUILD)/equiv_final CHECKS_BUILD=$(ECO1_FLOW_BUILD)/checks \
                  RESET_X_ROOT=$(FLOW_ROOT)/$(ECO1_SRC) SCAN_NETLIST=$(ECO1_FINAL_NETLIST) \
                  VIEWS_COMPARE_VIEWS=$(ECO1_VIEWS) VIEWS_COMPARE_DIR=$(ECO1_BUILD)/views_compare \
                  SIM_BUILD=$(ECO1_BUILD)/sim SIM_RTL="$(addprefix $(ECO1_SRC)/,$(RTL_FILES))" \
                  SIM_BENCH="$(addprefix $(ECO1_SRC)/,model/rmc_ref_pkg.sv tb/rmc_slice_tb.sv tb/rmc_slice_premises.sv)"

# The final netlist is built from release 1.0's, and the proof finds no
# pairing of its registers with the patched RTL, neither with the stages of
# the patched synthesis nor with those of release 1.0. The proof therefore
# goes in two steps: the patched RTL against its synthesized netlist, with
# that synthesis's stages, and that netlist against the final one.
eco1-check-equiv-final: eco1-source
	@$(MAKE) --no-print-directory equiv-final $(ECO1_CHECK_VARS) EQUIV_NETLIST=$(ECO1_SYNTH)
	@$(MAKE) --no-print-directory equiv-netlists $(ECO1_CHECK_VARS) EQUIV_NETLIST=$(ECO1_FINAL_NETLIST) \
	  EQUIV_GOLDEN=$(ECO1_SYNTH)

# Bad input of the second step: one encoder gate of the final netlist
# changed, which the proof must refute at the tag write data (36 s).
.PHONY: eco1-equiv-bad
eco1-equiv-bad: eco1-source
	@mkdir -p $(ECO1_FLOW_BUILD)/equiv_final
	python3 $(FLOW_ROOT)/tests/cases/equiv_final/flip_check_bit_gate.py $(ECO1_FINAL_NETLIST) \
	  $(ECO1_FLOW_BUILD)/equiv_final/bad_netlist.v
	@$(MAKE) --no-print-directory equiv-netlists $(ECO1_CHECK_VARS) EQUIV_NETLIST=$(ECO1_FLOW_BUILD)/equiv_final/bad_netlist.v \
	  EQUIV_GOLDEN=$(ECO1_SYNTH) EQUIV_DIR=$(ECO1_FLOW_BUILD)/equiv_final/bad > $(ECO1_FLOW_BUILD)/equiv_final/bad.log 2>&1; \
	  status=$$?; grep -E '^FAIL: verdict' $(ECO1_FLOW_BUILD)/equiv_final/bad.log; \
	  if [ $$status -ne 0 ] && grep -qE 'designs differ at $(EQUIV_BAD_POINT)' $(ECO1_FLOW_BUILD)/equiv_final/bad.log; then \
	    echo "$@: the changed netlist is refused, as it must be"; else echo "$@: FAIL, the changed netlist was not refused"; exit 1; fi

eco1-check-%: eco1-source
	@$(MAKE) --no-print-directory $* $(ECO1_CHECK_VARS)

endif
