# -----------------------------------------------------------------------------
# change.mk : functional ECO on the release's routed database
# -----------------------------------------------------------------------------
# Included by the root Makefile after tools/flow.mk and mk/change_source.mk.
# The patched RTL is synthesized by tools/synth.tcl with the release's
# settings, scripts/netlist_diff.py finds what it adds to the release's final
# netlist, flow/eco_change.tcl builds that into the release's database after
# its own ECO stage, and the release's ECO stage (eco-repair in tools/flow.mk)
# then repairs timing in place. Release 1.1 was made so on release 1.0. Each stage reruns only when its inputs' content
# changes.

CHANGE_FLOW_BUILD := $(FLOW_ROOT)/$(CHANGE_BUILD)
CHANGE_RTL_PATHS  := $(addprefix $(FLOW_ROOT)/$(CHANGE_SRC)/,$(RTL_FILES))
# The stages of the release's flow run for the ECO in a make of their own,
# with the ECO's build folder, which reads none of the rules below.
CHANGE_MAKE        = $(MAKE) --no-print-directory FLOW_BUILD=$(CHANGE_FLOW_BUILD) RTL_PATHS="$(CHANGE_RTL_PATHS)" CHANGE_INNER=1

CHANGE_SYNTH      := $(CHANGE_FLOW_BUILD)/synth/$(FLOW_TOP).v
CHANGE_DIFF_DIR := $(CHANGE_FLOW_BUILD)/change
CHANGE_FILE     := $(CHANGE_DIFF_DIR)/change.tsv
CHANGE_RESULTS    := $(CHANGE_FLOW_BUILD)/layout/results/asap7/$(FLOW_TOP)/base
CHANGE_LOGS       := $(CHANGE_FLOW_BUILD)/layout/logs/asap7/$(FLOW_TOP)/base
CHANGE_REPORTS    := $(CHANGE_FLOW_BUILD)/layout/reports/asap7/$(FLOW_TOP)/base
CHANGE_START_DEF  := $(CHANGE_FLOW_BUILD)/start/$(FLOW_TOP).def
CHANGE_CELLS_ODB := $(CHANGE_RESULTS)/5_3_change.odb
CHANGE_ECO_ODB    := $(CHANGE_RESULTS)/5_4_eco.odb
CHANGE_FINAL_DEF  := $(CHANGE_FLOW_BUILD)/final/$(FLOW_TOP).def
CHANGE_FINAL_GDS  := $(CHANGE_FLOW_BUILD)/final/$(FLOW_TOP).gds
CHANGE_FINAL_NETLIST := $(CHANGE_FLOW_BUILD)/final/$(FLOW_TOP).v
CHANGE_VIEWS      := $(CHANGE_FLOW_BUILD)/views
CHANGE_STAMPS     := $(CHANGE_FLOW_BUILD)/stamps
CHANGE_LAYOUT_MAKE = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
                   DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk WORK_HOME=$(CHANGE_FLOW_BUILD)/layout \
                   OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS) \
                   SYNTH_NETLIST_FILES=$(CHANGE_SYNTH) DONT_USE_CELLS="$(DONT_USE_LAYOUT)"

ifeq ($(CHANGE_INNER),)

.PHONY: change-synth change-diff change-cells change-eco change-final change change-views

# patched RTL, the release's synthesis settings
change-synth: change-source
	@$(CHANGE_MAKE) synth

$(CHANGE_SYNTH): change-synth

$(CHANGE_STAMPS)/diff.sha: $(CHANGE_SYNTH) $(FINAL_DEF) flow-always
	$(call stamp,$(FINAL_NETLIST) $(CHANGE_SYNTH) $(FINAL_DEF) scripts/netlist_diff.py,)

$(CHANGE_FILE): $(CHANGE_STAMPS)/diff.sha
	@mkdir -p $(CHANGE_DIFF_DIR)
	python3 $(FLOW_ROOT)/scripts/netlist_diff.py --inserted 'scan_out\[' --prefix $(CHANGE) $(FINAL_NETLIST) $(CHANGE_SYNTH) $(FINAL_DEF) $@.new \
	  $(SLOW_LIBS) $(MACRO_LIBS) | tee $(CHANGE_DIFF_DIR)/diff.log
	@mv -f $@.new $@

ifeq ($(CHANGE_METAL),)

# the change on the release's database after its ECO stage
$(CHANGE_STAMPS)/change.sha: $(CHANGE_FILE) $(ECO_ODB) flow-always
	$(call stamp,$(CHANGE_STAMPS)/diff.sha $(CHANGE_FILE) $(ECO_ODB) flow/eco_change.tcl flow/keep_port_cells.tcl,)

$(CHANGE_CELLS_ODB): $(CHANGE_STAMPS)/change.sha
	@rm -rf $(CHANGE_RESULTS) $(CHANGE_LOGS) $(CHANGE_REPORTS)
	@mkdir -p $(CHANGE_RESULTS) $(CHANGE_LOGS) $(CHANGE_REPORTS) $(dir $(CHANGE_START_DEF))
	cp $(LAYOUT_RESULTS)/5_route.sdc $(CHANGE_RESULTS)/5_route.sdc
	RMC_CHANGE_IN=$(ECO_ODB) RMC_CHANGE_FILE=$(CHANGE_FILE) RMC_CHANGE_ODB=$@.new RMC_CHANGE_START_DEF=$(CHANGE_START_DEF) \
	  $(CHANGE_LAYOUT_MAKE) $(LAYOUT_KEEP) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_change.tcl RUN_LOG_NAME_STEM=5_3_change > /dev/null \
	  || { tail -30 $(CHANGE_LOGS)/5_3_change.log; exit 1; }
	@grep -h "^eco change:" $(CHANGE_LOGS)/5_3_change.log
	@mv -f $@.new $@

# the release's ECO stage repairs timing in place, at FF and then SS
$(CHANGE_STAMPS)/eco.sha: $(CHANGE_CELLS_ODB) flow-always
	$(call stamp,$(CHANGE_STAMPS)/change.sha $(ECO_HOOKS),$(foreach name,$(sort $(filter RMC_ECO_%,$(.VARIABLES))),$(name)=$($(name))))

$(CHANGE_ECO_ODB): $(CHANGE_STAMPS)/eco.sha
	@$(CHANGE_MAKE) eco-repair ECO_REPAIR_IN=$(CHANGE_CELLS_ODB)

$(CHANGE_STAMPS)/final.sha: $(CHANGE_ECO_ODB) flow-always
	$(call stamp,$(CHANGE_STAMPS)/eco.sha $(FINAL_HOOKS),)

endif

$(CHANGE_FINAL_GDS): $(CHANGE_STAMPS)/final.sha
	@$(CHANGE_MAKE) finish

change-diff: $(CHANGE_FILE)
change-cells: $(CHANGE_CELLS_ODB)
change-eco: $(CHANGE_ECO_ODB)
change-final: $(CHANGE_FINAL_GDS)
change: change-final

# hand-off views of the ECO's layout, from its finished database
change-views: $(CHANGE_FINAL_GDS)
	@$(MAKE) --no-print-directory views VIEWS_FROM=$(CHANGE_RESULTS)/6_final VIEWS_DIR=$(CHANGE_VIEWS)

# =============================================================================
# Metal-only change on the spare cells
# =============================================================================

# The netlist difference is written as plain logic (scripts/spare_patch.py),
# synthesized onto the gate types of the spare groups (flow/spare_cells.tcl)
# alone, at the slow corner in RVT, and carried by spare cells of the
# release's finished database (flow/eco_spares.tcl). The release's ECO stage
# does not run, since its repair adds cells. Release 1.4 was made so on
# release 1.3.
SPARE_TYPES   := NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AO22x1_ASAP7_75t_R OA22x2_ASAP7_75t_R \
                 INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R
SPARE_LIBS    := $(filter-out %_SEQ_RVT_SS_nldm_220123.lib,$(filter %_RVT_SS_nldm_211120.lib.gz %_RVT_SS_nldm_220122.lib.gz,$(SLOW_LIBS)))
SPARE_GROUP   := spare_cfg_regs
SPARE_LOGIC   := $(CHANGE_DIFF_DIR)/logic.v
SPARE_MAPPED  := $(CHANGE_DIFF_DIR)/mapped.v
SPARE_FILE    := $(CHANGE_DIFF_DIR)/spares.tsv
SPARE_REPORT  := $(CHANGE_DIFF_DIR)/spares_used.tsv
SPARE_PATHS   := $(CHANGE_DIFF_DIR)/paths.tsv

ifeq ($(CHANGE_INNER)$(if $(CHANGE_METAL),,functional),)

.PHONY: metal-spares metal-cells metal-timing metal-final metal

$(CHANGE_STAMPS)/spares.sha: $(CHANGE_FILE) flow-always
	$(call stamp,$(CHANGE_STAMPS)/diff.sha $(CHANGE_FILE) scripts/spare_patch.py,$$($(GATESYN) --version) $(SPARE_TYPES) $(notdir $(SPARE_LIBS)))

# every cell type of those libraries but the spare types is barred
$(SPARE_FILE): $(CHANGE_STAMPS)/spares.sha
	@test -n "$(SPARE_LIBS)" || { echo "metal-spares: no RVT library at the slow corner"; exit 1; }
	cd $(FLOW_ROOT)/scripts && python3 spare_patch.py logic $(CHANGE_FILE) $(SPARE_LOGIC) $(SLOW_LIBS)
	$(GATESYN) --top rmc_change $(addprefix --lib ,$(SPARE_LIBS)) --threads $(FLOW_THREADS) \
	  $$(for lib in $(SPARE_LIBS); do zcat -f $$lib; done | sed -n 's/^\s*cell\s*(\s*"\?\([A-Za-z0-9_]*\)"\?\s*).*/\1/p' \
	     | sort -u | grep -vxF $(addprefix -e ,$(SPARE_TYPES)) | sed 's/^/--dont-use /') \
	  -o $(SPARE_MAPPED) $(SPARE_LOGIC) > $(CHANGE_DIFF_DIR)/spares_synth.log 2>&1 \
	  || { tail -20 $(CHANGE_DIFF_DIR)/spares_synth.log; exit 1; }
	cd $(FLOW_ROOT)/scripts && python3 spare_patch.py spares $(CHANGE_FILE) $(SPARE_MAPPED) $@.new $(SPARE_TYPES)
	@mv -f $@.new $@

# the change on the release's finished database (its ECO stage's output)
$(CHANGE_STAMPS)/metal.sha: $(SPARE_FILE) $(ECO_ODB) $(FINAL_DEF) flow-always
	$(call stamp,$(CHANGE_STAMPS)/spares.sha $(SPARE_FILE) $(ECO_ODB) $(FINAL_DEF) flow/eco_spares.tcl,$(SPARE_GROUP) '$(SPARE_HOLD)' '$(SPARE_TAP)')

$(CHANGE_ECO_ODB): $(CHANGE_STAMPS)/metal.sha
	@rm -rf $(CHANGE_RESULTS) $(CHANGE_LOGS) $(CHANGE_REPORTS) $(CHANGE_FLOW_BUILD)/eco
	@mkdir -p $(CHANGE_RESULTS) $(CHANGE_LOGS) $(CHANGE_REPORTS) $(dir $(CHANGE_START_DEF))
	cp $(LAYOUT_RESULTS)/5_route.sdc $(CHANGE_RESULTS)/5_route.sdc
	cp $(FINAL_DEF) $(CHANGE_START_DEF)
	RMC_CHANGE_IN=$(ECO_ODB) RMC_SPARES_FILE=$(SPARE_FILE) RMC_SPARES_GROUP=$(SPARE_GROUP) \
	  RMC_SPARES_REPORT=$(SPARE_REPORT) RMC_SPARES_PATHS=$(SPARE_PATHS) RMC_SPARES_HOLD='$(SPARE_HOLD)' RMC_SPARES_TAP='$(SPARE_TAP)' RMC_CHANGE_ODB=$@.new \
	  $(CHANGE_LAYOUT_MAKE) $(LAYOUT_KEEP) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_spares.tcl RUN_LOG_NAME_STEM=5_3_spares > /dev/null \
	  || { tail -30 $(CHANGE_LOGS)/5_3_spares.log; exit 1; }
	@grep -h "^eco spares:" $(CHANGE_LOGS)/5_3_spares.log | cut -c1-300
	@mv -f $@.new $@

# timing of the change, with the ECO stage's sessions and sign-off's extraction
metal-timing: $(CHANGE_ECO_ODB)
	@$(CHANGE_MAKE) eco-timing ECO_TIMING_DB=$(CHANGE_ECO_ODB) ECO_TIMING_STEM=change ECO_PATHS=$(SPARE_PATHS)

$(CHANGE_STAMPS)/final.sha: $(CHANGE_ECO_ODB) flow-always
	$(call stamp,$(CHANGE_STAMPS)/metal.sha $(FINAL_HOOKS),)

# Bad input of the spare search: with the lookup unit's group as the home
# group, whose flip-flops sit on clk_core, the script must stop (FLW-114).
.PHONY: metal-spares-bad
metal-spares-bad: $(SPARE_FILE)
	@mkdir -p $(CHANGE_DIFF_DIR)/bad_group
	RMC_CHANGE_IN=$(ECO_ODB) RMC_SPARES_FILE=$(SPARE_FILE) RMC_SPARES_GROUP=spare_lookup \
	  RMC_SPARES_REPORT=$(CHANGE_DIFF_DIR)/bad_group/used.tsv RMC_SPARES_PATHS=$(CHANGE_DIFF_DIR)/bad_group/paths.tsv \
	  RMC_CHANGE_ODB=$(CHANGE_DIFF_DIR)/bad_group/bad.odb WORK_HOME=$(CHANGE_DIFF_DIR)/bad_group \
	  $(CHANGE_LAYOUT_MAKE) WORK_HOME=$(CHANGE_DIFF_DIR)/bad_group run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_spares.tcl \
	  RUN_LOG_NAME_STEM=bad_group > $(CHANGE_DIFF_DIR)/bad_group/make.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -rq "FLW-0114" $(CHANGE_DIFF_DIR)/bad_group; then \
	  grep -rh "FLW-0114" $(CHANGE_DIFF_DIR)/bad_group | head -1; echo "metal-spares-bad: a home group on clk_core is refused, as it must be"; \
	else echo "metal-spares-bad: FAIL, the script did not refuse a group off clk_cfg (exit $$status)"; exit 1; fi

metal-spares: $(SPARE_FILE)
metal-cells: $(CHANGE_ECO_ODB)
metal-final: $(CHANGE_FINAL_GDS)
metal: metal-final

endif

# =============================================================================
# Own checks on the ECO
# =============================================================================

# The checks of the release, each pointed at the ECO's patched sources,
# layout, views and folders: change-check-NAME runs the check NAME.
CHANGE_CHECK_VARS = FINAL_DEF=$(CHANGE_FINAL_DEF) FINAL_SPEF=$(CHANGE_VIEWS)/$(FLOW_TOP).spef \
                  LAYOUT_CHECKS_DIR=$(CHANGE_BUILD)/layout_checks LAYOUT_CHECKS_DOC=$(FLOW_ROOT)/$(CHANGE_SRC)/doc/skew_schedule.rst \
                  RTL_PATHS="$(CHANGE_RTL_PATHS)" \
                  EQUIV_STAGES=$(CHANGE_FLOW_BUILD)/synth/stages \
                  EQUIV_DIR=$(CHANGE_FLOW_BUILD)/equiv_final CHECKS_BUILD=$(CHANGE_FLOW_BUILD)/checks \
                  RESET_X_ROOT=$(FLOW_ROOT)/$(CHANGE_SRC) SCAN_NETLIST=$(CHANGE_FINAL_NETLIST) \
                  VIEWS_COMPARE_VIEWS=$(CHANGE_VIEWS) VIEWS_COMPARE_DIR=$(CHANGE_BUILD)/views_compare \
                  SIM_BUILD=$(CHANGE_BUILD)/sim SIM_RTL="$(addprefix $(CHANGE_SRC)/,$(RTL_FILES))" SIM_EXTRA_RUNS="$(CHANGE_SIM_RUNS)" \
                  SIM_BENCH="$(addprefix $(CHANGE_SRC)/,model/rmc_ref_pkg.sv tb/rmc_slice_tb.sv tb/rmc_slice_premises.sv)"

# The final netlist is built from the release's, and the proof finds no
# pairing of its registers with the patched RTL, neither with the stages of
# the patched synthesis nor with those of the release. The proof therefore
# goes in two steps: the patched RTL against its synthesized netlist, with
# that synthesis's stages, and that netlist against the final one.
#
# After a metal-only change the new registers sit on spare flip-flops, whose
# names the finished netlist keeps, and eqcheck pairs registers by name: the
# second step reads a copy of the synthesized netlist in which each new
# register takes its spare's name (scripts/rename_cells.py). Unrenamed, the
# proof found no partner for them and ran out of its budget (run record 010).
CHANGE_GOLDEN = $(if $(CHANGE_METAL),$(CHANGE_FLOW_BUILD)/equiv_final/golden_spares.v,$(CHANGE_SYNTH))

change-check-equiv-final: change-source
	@$(MAKE) --no-print-directory equiv-final $(CHANGE_CHECK_VARS) EQUIV_NETLIST=$(CHANGE_SYNTH)
	@$(MAKE) --no-print-directory change-golden
	@$(MAKE) --no-print-directory equiv-netlists $(CHANGE_CHECK_VARS) EQUIV_NETLIST=$(CHANGE_FINAL_NETLIST) \
	  EQUIV_GOLDEN=$(CHANGE_GOLDEN)

.PHONY: change-golden
change-golden:
	@mkdir -p $(CHANGE_FLOW_BUILD)/equiv_final
	$(if $(CHANGE_METAL),python3 $(FLOW_ROOT)/scripts/rename_cells.py $(CHANGE_SYNTH) $(SPARE_REPORT) $(CHANGE_GOLDEN),@true)

# Bad input of the second step: one encoder gate of the final netlist
# changed, which the proof must refute at the tag write data (36 s).
.PHONY: change-equiv-bad
change-equiv-bad: change-source
	@mkdir -p $(CHANGE_FLOW_BUILD)/equiv_final
	python3 $(FLOW_ROOT)/tests/cases/equiv_final/flip_check_bit_gate.py $(CHANGE_FINAL_NETLIST) \
	  $(CHANGE_FLOW_BUILD)/equiv_final/bad_netlist.v
	@$(MAKE) --no-print-directory change-golden
	@$(MAKE) --no-print-directory equiv-netlists $(CHANGE_CHECK_VARS) EQUIV_NETLIST=$(CHANGE_FLOW_BUILD)/equiv_final/bad_netlist.v \
	  EQUIV_GOLDEN=$(CHANGE_GOLDEN) EQUIV_DIR=$(CHANGE_FLOW_BUILD)/equiv_final/bad > $(CHANGE_FLOW_BUILD)/equiv_final/bad.log 2>&1; \
	  status=$$?; grep -E '^FAIL: verdict' $(CHANGE_FLOW_BUILD)/equiv_final/bad.log; \
	  if [ $$status -ne 0 ] && grep -qE 'designs differ at $(EQUIV_BAD_POINT)' $(CHANGE_FLOW_BUILD)/equiv_final/bad.log; then \
	    echo "$@: the changed netlist is refused, as it must be"; else echo "$@: FAIL, the changed netlist was not refused"; exit 1; fi

change-check-%: change-source
	@$(MAKE) --no-print-directory $* $(CHANGE_CHECK_VARS)

endif

# Bad input of the proof of matched nets: the D input of a register that the
# change alters (CHANGED_REGISTER) paired with its old twin must be refused,
# and that of a register it leaves alone (SAME_REGISTER) proved.
.PHONY: change-diff-bad
change-diff-bad: $(CHANGE_SYNTH)
	@if [ -z "$(CHANGED_REGISTER)" ] || [ -z "$(SAME_REGISTER)" ]; then \
	  echo "change-diff-bad: name CHANGED_REGISTER and SAME_REGISTER"; exit 1; fi
	@mkdir -p $(CHANGE_DIFF_DIR)/unequal_pair
	python3 $(FLOW_ROOT)/tests/cases/eco/unequal_pair.py $(FINAL_NETLIST) $(CHANGE_SYNTH) $(CHANGE_DIFF_DIR)/unequal_pair \
	  $(CHANGED_REGISTER) $(SAME_REGISTER) $(SLOW_LIBS) $(MACRO_LIBS)
