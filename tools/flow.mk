# -----------------------------------------------------------------------------
# flow.mk : synthesis, layout and equivalence recipes
# -----------------------------------------------------------------------------
# Included by the root Makefile. Each stage reruns only when the content of
# its inputs has changed: a stamp file holds their checksums and is rewritten
# only when these differ.

FLOW_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_BUILD   ?= $(FLOW_ROOT)/build/rmc_slice
FLOW_THREADS ?= 8
FLOW_HOME    ?= /opt/orfs/flow
FLOW_TOP     := rmc_slice
# clk_core period (ps) at which synthesis, repairs, the clock trees and the
# ECO stage time the layout: the 1,000 MHz grade. The same database is signed
# off at 1,066.67 ps as rmc_slice, with about 65 ps more on each core path.
FLOW_CORE_PERIOD ?= 1000.0

GATESYN      ?= gatesyn
LAYPNR       ?= /usr/local/bin/laypnr
EQCHECK      ?= eqcheck

# =============================================================================
# Inputs
# =============================================================================

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
RTL_FILES    := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(FLOW_ROOT)/design.json"))["files"]))')
RTL_PATHS    ?= $(addprefix $(FLOW_ROOT)/,$(RTL_FILES))
FUNC_SDC     := constraints/func.sdc

# slow corner in every threshold, macros last
VT_TAGS      := L R SL
SLOW_LIBS    := $(foreach vt,$(VT_TAGS),\
                  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib)
MACRO_LIBS   := $(LIB_DIR)/fakeram7_64x256.lib $(LIB_DIR)/fakeram_256x128.lib
CELL_LEFS    := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef

# The platform's own list, plus DFFHQx4, which has no scan twin. Scan and
# clock-gate cells stay barred in synthesis and are free in layout, where
# the scan swap puts them in and repair may size them.
DONT_USE_SYNTH  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
DONT_USE_LAYOUT := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*

FLOORPLAN_HOOKS := flow/config.mk flow/late.mk flow/outline.tcl flow/spare_keep.tcl flow/scan_swap.tcl flow/macros.tcl \
                   flow/taps.tcl flow/pdn.tcl flow/check_grid.tcl
PLACE_HOOKS     := flow/spare_cells.tcl flow/scan_stitch.tcl flow/spare_place.tcl flow/pins.tcl flow/frozen_pins.tcl flow/frozen_pins.tsv flow/port_cells.tcl flow/repair_place.tcl flow/check_place.tcl
CTS_HOOKS       := flow/late.mk flow/clock_tree.tcl flow/skew_schedule.tsv flow/clock_tree_repair.tcl flow/macro_clocks.tcl flow/scan_reorder.tcl flow/shift_hold.tcl constraints/shift.sdc
ROUTE_HOOKS     := flow/reload_sdc.tcl flow/route_repair.tcl flow/gap_fill.tcl
ECO_HOOKS       := flow/hold_giveback.tcl flow/eco.tcl flow/vt_giveback.tcl flow/eco_timing.tcl flow/extract.tcl flow/extract_routed.tcl tools/eco_timer.tcl flow/reload_sdc.tcl flow/shift_hold.tcl \
                   constraints/func.sdc constraints/shift.sdc
FINAL_HOOKS     := flow/final_rc.tcl flow/reload_sdc.tcl

# =============================================================================
# Results
# =============================================================================

SYNTH_DIR     := $(FLOW_BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(FLOW_TOP).v
LAYOUT_DIR    := $(FLOW_BUILD)/layout
LAYOUT_RESULTS := $(LAYOUT_DIR)/results/asap7/$(FLOW_TOP)/base
LAYOUT_LOGS   := $(LAYOUT_DIR)/logs/asap7/$(FLOW_TOP)/base
LAYOUT_REPORTS := $(LAYOUT_DIR)/reports/asap7/$(FLOW_TOP)/base
FLOORPLAN_ODB := $(LAYOUT_RESULTS)/2_floorplan.odb
FLOORPLAN_DEF := $(LAYOUT_RESULTS)/2_floorplan.def
PLACED_ODB    := $(LAYOUT_RESULTS)/3_place.odb
PLACED_DEF    := $(FLOW_BUILD)/place/$(FLOW_TOP).def
PLACED_NETLIST := $(FLOW_BUILD)/place/$(FLOW_TOP).v
CTS_ODB       := $(LAYOUT_RESULTS)/4_cts.odb
ROUTED_ODB    := $(LAYOUT_RESULTS)/5_route.odb
ECO_ODB       := $(LAYOUT_RESULTS)/5_4_eco.odb
ECO_DIR       := $(FLOW_BUILD)/eco
FINAL_DIR     := $(FLOW_BUILD)/final
FINAL_DEF     := $(FINAL_DIR)/$(FLOW_TOP).def
FINAL_GDS     := $(FINAL_DIR)/$(FLOW_TOP).gds
FINAL_NETLIST := $(FINAL_DIR)/$(FLOW_TOP).v
EQCHECK_DIR   := $(FLOW_BUILD)/eqcheck
EQCHECK_PASS  := $(EQCHECK_DIR)/pass
STAMPS        := $(FLOW_BUILD)/stamps
comma         := ,

# =============================================================================
# Content stamps
# =============================================================================

# $(call stamp,files,extra words): checksums of the files, by their path in
# the repository, and of the words; the stamp keeps its date unless these change
define stamp
	@mkdir -p $(@D)
	@{ cd $(FLOW_ROOT) && sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

.PHONY: flow-always
flow-always:

$(STAMPS)/synth.sha: flow-always
	$(call stamp,$(RTL_PATHS) $(FUNC_SDC) tools/synth.tcl,$$($(GATESYN) --version) $(FLOW_CORE_PERIOD) $(DONT_USE_SYNTH) $(notdir $(SLOW_LIBS) $(MACRO_LIBS)))

$(STAMPS)/floorplan.sha: $(SYNTH_NETLIST) flow-always
	$(call stamp,$(FLOORPLAN_HOOKS) $(FUNC_SDC) $(SYNTH_NETLIST),$$($(LAYPNR) -version 2>&1 | tail -1) $(FLOW_CORE_PERIOD) $(DONT_USE_LAYOUT) $(FLOW_HOME))

$(STAMPS)/place.sha: $(FLOORPLAN_ODB) flow-always
	$(call stamp,$(STAMPS)/floorplan.sha $(PLACE_HOOKS),)

$(STAMPS)/cts.sha: $(PLACED_DEF) flow-always
	$(call stamp,$(STAMPS)/place.sha $(CTS_HOOKS),)

$(STAMPS)/route.sha: $(CTS_ODB) flow-always
	$(call stamp,$(STAMPS)/cts.sha $(ROUTE_HOOKS),)

$(STAMPS)/eco.sha: $(ROUTED_ODB) flow-always
	$(call stamp,$(STAMPS)/route.sha $(ECO_HOOKS),$(foreach name,$(sort $(filter RMC_ECO_%,$(.VARIABLES))),$(name)=$($(name))))

$(STAMPS)/final.sha: $(ECO_ODB) flow-always
	$(call stamp,$(STAMPS)/eco.sha $(FINAL_HOOKS),)

# =============================================================================
# Synthesis
# =============================================================================

SYNTH_ENV = RMC_CORE_PERIOD=$(FLOW_CORE_PERIOD) SYNTH_TOP=$(FLOW_TOP) SYNTH_OUT_DIR=$(SYNTH_DIR) SYNTH_THREADS=$(FLOW_THREADS) \
            SYNTH_FILES="$(RTL_PATHS)" SYNTH_SDC=$(FLOW_ROOT)/$(FUNC_SDC) \
            SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" SYNTH_DONT_USE="$(DONT_USE_SYNTH)" \
            SYNTH_TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef SYNTH_CELL_LEFS="$(CELL_LEFS)" \
            SYNTH_SET_RC=$(PLATFORM_DIR)/setRC.tcl

$(SYNTH_NETLIST): $(STAMPS)/synth.sha
	@rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	cd $(FLOW_ROOT) && $(SYNTH_ENV) $(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-040|ERROR" $(SYNTH_DIR)/synth.log || true
	@if grep -E "SDC-00[0-9].*(not found|no match|matches nothing)" $(SYNTH_DIR)/synth.log; then rm -f $@; exit 1; fi

# =============================================================================
# Layout through placement
# =============================================================================

# The stock flow's stage targets are not ordered among themselves, so its
# make runs one target at a time, also under make -j.
LAYOUT_MAKE = RMC_CORE_PERIOD=$(FLOW_CORE_PERIOD) $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
              DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk WORK_HOME=$(LAYOUT_DIR) \
              OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS) \
              SYNTH_NETLIST_FILES=$(SYNTH_NETLIST) DONT_USE_CELLS="$(DONT_USE_LAYOUT)"

# The constraint reader only warns on a name that matches nothing, so the
# logs are searched for those warnings, and any one fails the stage.
SDC_MISSES = grep -HE "WARNING STA-[0-9]+\].*(not found|does nothing|is empty)" $(1)

$(FLOORPLAN_ODB): $(STAMPS)/floorplan.sha
	@rm -rf $(LAYOUT_RESULTS) $(LAYOUT_LOGS) $(LAYOUT_REPORTS)
	@mkdir -p $(LAYOUT_RESULTS)
	cp $(SYNTH_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v
	cp $(FLOW_ROOT)/$(FUNC_SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc
	$(LAYOUT_MAKE) do-1_synth do-floorplan
	@if $(call SDC_MISSES,$(LAYOUT_LOGS)/1_*.log $(LAYOUT_LOGS)/2_*.log); then rm -f $@; exit 1; fi

$(PLACED_DEF): $(STAMPS)/place.sha
	@rm -f $(LAYOUT_RESULTS)/3_* $(LAYOUT_LOGS)/3_* $(PLACED_DEF)
	$(LAYOUT_MAKE) do-place
	@if $(call SDC_MISSES,$(LAYOUT_LOGS)/3_*.log); then rm -f $@; exit 1; fi
	@mkdir -p $(@D)
	cp $(LAYOUT_RESULTS)/3_place.def $@
	cd $(LAYOUT_RESULTS) && $(LAYPNR) -exit $(FLOW_ROOT)/tools/write_netlist.tcl > $(LAYOUT_LOGS)/3_netlist.log 2>&1
	cp $(LAYOUT_RESULTS)/3_place.v $(PLACED_NETLIST)
	cp $(LAYOUT_RESULTS)/3_place_no_scan_out.v $(FLOW_BUILD)/place/$(FLOW_TOP)_no_scan_out.v

# =============================================================================
# Clock tree, routing and finishing
# =============================================================================

# Each stage starts from the saved database of the one before. The file
# arguments of -o keep the flow's own make from redoing earlier stages.
LAYOUT_KEEP = -o $(LAYOUT_RESULTS)/1_2_yosys.v -o $(LAYOUT_RESULTS)/1_2_yosys.sdc

$(CTS_ODB): $(STAMPS)/cts.sha
	@rm -f $(LAYOUT_RESULTS)/4_* $(LAYOUT_LOGS)/4_* $(LAYOUT_REPORTS)/4_*
	$(LAYOUT_MAKE) $(LAYOUT_KEEP) do-cts
	@if $(call SDC_MISSES,$(LAYOUT_LOGS)/4_*.log); then rm -f $@; exit 1; fi

$(ROUTED_ODB): $(STAMPS)/route.sha
	@rm -f $(LAYOUT_RESULTS)/5_* $(LAYOUT_LOGS)/5_* $(LAYOUT_REPORTS)/5_*
	$(LAYOUT_MAKE) $(LAYOUT_KEEP) do-route
	@if $(call SDC_MISSES,$(LAYOUT_LOGS)/5_*.log); then rm -f $@; exit 1; fi

# Hold buffers with hold to spare on the routed database are taken out first
# (flow/hold_giveback.tcl). The result is timed at each corner
# (flow/eco_timing.tcl), and the ECO (flow/eco.tcl) repairs what these
# timings show, first at FF and then at
# SS, or copies the database where nothing fails. SLVT cells with setup to
# spare then go back to RVT (flow/vt_giveback.tcl), and the result is timed
# again. The copy keeps the
# date of the routed database, so it is touched to stay newer than its stamp.
ECO_RUN = RMC_ECO_TIMER=$(FLOW_ROOT)/tools/eco_timer.tcl $(LAYOUT_MAKE) $(LAYOUT_KEEP) run

# $(call eco_timing,database,stem): laypnr timing of both modes at each corner
define eco_timing
for corner in slow fast; do \
	  RMC_ECO_CORNER=$$corner RMC_ECO_DB=$(1) RMC_ECO_SPEF=$(ECO_DIR)/$(2).spef RMC_ECO_RESULT=$(ECO_DIR)/$(2)_$$corner.tsv \
	    $(if $(ECO_PATHS),RMC_ECO_PATHS=$(ECO_PATHS) RMC_ECO_PATHS_RESULT=$(ECO_DIR)/$(2)_paths_$$corner.tsv) \
	    $(ECO_RUN) RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_timing.tcl RUN_LOG_NAME_STEM=5_4_eco_$(2)_$$corner > /dev/null \
	    || { tail -20 $(LAYOUT_LOGS)/5_4_eco_$(2)_$$corner.log; exit 1; }; \
	  grep -h "^eco timing:" $(LAYOUT_LOGS)/5_4_eco_$(2)_$$corner.log; \
	done
endef

# $(call eco_repair,input,output): the ECO stage on a routed database
define eco_repair
	@rm -rf $(ECO_DIR) $(LAYOUT_RESULTS)/5_4_* $(LAYOUT_LOGS)/5_4_* $(LAYOUT_REPORTS)/5_4_*
	@mkdir -p $(ECO_DIR)
	RMC_ECO_DIR=$(ECO_DIR) RMC_ECO_IN=$(1) RMC_ECO_ODB=$(ECO_DIR)/holdback.odb \
	  $(ECO_RUN) RUN_SCRIPT=$(FLOW_ROOT)/flow/hold_giveback.tcl RUN_LOG_NAME_STEM=5_4_eco_hold > /dev/null \
	  || { tail -30 $(LAYOUT_LOGS)/5_4_eco_hold.log; exit 1; }
	@grep -h "^hold giveback:" $(LAYOUT_LOGS)/5_4_eco_hold.log
	@$(call eco_timing,$(ECO_DIR)/holdback.odb,before)
	RMC_ECO_CORNER=fast RMC_ECO_DIR=$(ECO_DIR) RMC_ECO_IN=$(ECO_DIR)/holdback.odb RMC_ECO_ODB=$(ECO_DIR)/fast.odb \
	  $(ECO_RUN) RUN_SCRIPT=$(FLOW_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_fast > /dev/null \
	  || { tail -30 $(LAYOUT_LOGS)/5_4_eco_fast.log; exit 1; }
	RMC_ECO_CORNER=slow RMC_ECO_DIR=$(ECO_DIR) RMC_ECO_IN=$(ECO_DIR)/fast.odb RMC_ECO_ODB=$(2).new \
	  env $$(grep -q "^eco: nothing to fix" $(LAYOUT_LOGS)/5_4_eco_fast.log || echo RMC_ECO_RETIME=1) \
	  $(ECO_RUN) RUN_SCRIPT=$(FLOW_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_slow > /dev/null \
	  || { tail -30 $(LAYOUT_LOGS)/5_4_eco_slow.log; exit 1; }
	@rm -f $(ECO_DIR)/fast.odb $(ECO_DIR)/holdback.odb
	@grep -h "^eco:" $(LAYOUT_LOGS)/5_4_eco_fast.log $(LAYOUT_LOGS)/5_4_eco_slow.log
	RMC_ECO_DIR=$(ECO_DIR) RMC_ECO_IN=$(2).new RMC_ECO_ODB=$(2).vt \
	  $(ECO_RUN) RUN_SCRIPT=$(FLOW_ROOT)/flow/vt_giveback.tcl RUN_LOG_NAME_STEM=5_4_eco_vt > /dev/null \
	  || { tail -30 $(LAYOUT_LOGS)/5_4_eco_vt.log; exit 1; }
	@mv -f $(2).vt $(2).new
	@grep -h "^vt giveback:" $(LAYOUT_LOGS)/5_4_eco_vt.log | tail -1
	@$(call eco_timing,$(2).new,after)
	@if $(call SDC_MISSES,$(LAYOUT_LOGS)/5_4_*.log); then rm -f $(2).new; exit 1; fi
	@mv -f $(2).new $(2)
	@touch $(2)
endef

$(ECO_ODB): $(STAMPS)/eco.sha
	$(call eco_repair,$(ROUTED_ODB),$@)

# Timing alone of another database, for a change made in metal alone, with
# its extraction made afresh
.PHONY: eco-timing
eco-timing:
	@rm -rf $(ECO_DIR) && mkdir -p $(ECO_DIR)
	@$(call eco_timing,$(ECO_TIMING_DB),$(ECO_TIMING_STEM))

# The ECO stage on another database, for a functional change, whose stamps
# are kept by tools/change.mk
.PHONY: eco-repair
eco-repair:
	$(call eco_repair,$(ECO_REPAIR_IN),$(ECO_ODB))

# The flow has no metal fill (USE_FILL is 0), so the fill step of the finish
# is a copy of its input. The copy is made here from the ECO's database, and
# the finish goes on from the report step.
define finish_layout
	@rm -f $(LAYOUT_RESULTS)/6_* $(LAYOUT_LOGS)/6_* $(LAYOUT_REPORTS)/6_*
	@$(LAYOUT_MAKE) print-USE_FILL | grep -qx "USE_FILL: 0" || { echo "finish: metal fill is on, and the finish reads no fill step"; exit 1; }
	cp $(ECO_ODB) $(LAYOUT_RESULTS)/6_1_fill.odb
	cp $(LAYOUT_RESULTS)/5_route.sdc $(LAYOUT_RESULTS)/6_1_fill.sdc
	cp $(LAYOUT_RESULTS)/5_route.sdc $(LAYOUT_RESULTS)/6_final.sdc
	$(LAYOUT_MAKE) $(LAYOUT_KEEP) do-6_report elapsed do-gds
	@mkdir -p $(FINAL_DIR)
	cp $(LAYOUT_RESULTS)/6_final.def $(FINAL_DEF)
	cp $(LAYOUT_RESULTS)/6_final.gds $(FINAL_GDS)
	cp $(LAYOUT_RESULTS)/6_final.v $(FINAL_NETLIST)
endef

$(FINAL_GDS): $(STAMPS)/final.sha
	$(call finish_layout)

# the finish of another ECO database, for a functional change (stamps in tools/change.mk)
.PHONY: finish
finish:
	$(call finish_layout)

# =============================================================================
# Equivalence of the placed netlist with the RTL
# =============================================================================

# The reference and the netlist both lack the scan outputs, and scan_en is
# held low, so every scan cell loads its functional input. Both designs
# start from all three resets held for four clocks, and registers without a
# reset (the datapath) may take any value once the reset ends. The spare
# flip-flops of the layout need no partner in the reference, because their
# outputs reach only scan inputs, which scan_en held low ignores, and no
# compare point sees them. The checker refuses inputs in its working folder
# and paths through links, so it runs in the real folder with its inputs one
# folder below.
EQCHECK_CLOCKS := clk_core, clk_host, clk_scan

$(EQCHECK_PASS): $(PLACED_DEF)
	@rm -rf $(EQCHECK_DIR) && mkdir -p $(EQCHECK_DIR)/in
	$(GATESYN) ref --top $(FLOW_TOP) $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS)) --remove-port scan_out \
	  --ignore-assertions --findings $(EQCHECK_DIR)/in/ref.found -o $(EQCHECK_DIR)/in/ref.v $(RTL_PATHS) \
	  > $(EQCHECK_DIR)/ref.log 2>&1 || { tail -20 $(EQCHECK_DIR)/ref.log; exit 1; }
	cp $(FLOW_BUILD)/place/$(FLOW_TOP)_no_scan_out.v $(EQCHECK_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQCHECK_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(FLOW_TOP)'"; \
	  echo "verilog_design2_top: '$(FLOW_TOP)'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(SLOW_LIBS) $(MACRO_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(EQCHECK_CLOCKS)]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "reset: {rst_core_n: 0, rst_host_n: 0, rst_cfg_n: 0}"; \
	  echo "reset_cycles: 4"; \
	  echo "unset_registers: chosen_after_reset"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(FLOW_THREADS)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: 'report.json'"; } > $(EQCHECK_DIR)/job.yaml
	cd $$(realpath $(EQCHECK_DIR)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 \
	  || { tail -30 eqcheck.log; exit 1; }
	@tail -3 $(EQCHECK_DIR)/eqcheck.log
	touch $@

# =============================================================================
# Worst paths at placement
# =============================================================================

REPORT_DIR := $(FLOW_BUILD)/report

.PHONY: report-paths
report-paths: $(PLACED_DEF)
	@mkdir -p $(REPORT_DIR)
	cd $(LAYOUT_RESULTS) && REPORT_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" REPORT_OUT=$(REPORT_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(LAYPNR) -exit $(FLOW_ROOT)/tools/report_paths.tcl > $(REPORT_DIR)/report_paths.log 2>&1 \
	  || { tail -20 $(REPORT_DIR)/report_paths.log; exit 1; }
	@grep -E "^(wns|tns)" $(REPORT_DIR)/report_paths.log || true

# =============================================================================
# Floorplan and scan targets
# =============================================================================

# The check runs on the placed design, then on copies where it must fail:
# one with a pin moved to the wrong edge, one with a synchronizer's first
# stage moved to the end of its chain, one with a spare gate no longer fixed,
# one with a spare flip-flop out of its chain, one with a port cell moved
# 30 um inward and one with a second load on a port net. The scan hooks then run
# on the floorplan with most scan cells named as first stages, where the
# stitching must keep them off the chain ends and the reorder must stop on
# one.
CHAIN_HOOKS_LOG := $(FLOW_BUILD)/check_floorplan/chain_end_hooks.log

.PHONY: check-floorplan
check-floorplan: $(PLACED_DEF)
	python3 $(FLOW_ROOT)/scripts/check_floorplan $(FLOORPLAN_DEF) $(PLACED_DEF) $(FLOW_ROOT)/flow/config.mk
	python3 $(FLOW_ROOT)/tests/cases/floorplan/pin_on_wrong_edge.py $(FLOORPLAN_DEF) $(PLACED_DEF)
	python3 $(FLOW_ROOT)/tests/cases/floorplan/chain_end_on_first_stage.py $(FLOORPLAN_DEF) $(PLACED_DEF)
	python3 $(FLOW_ROOT)/tests/cases/floorplan/port_cell_faults.py $(FLOORPLAN_DEF) $(PLACED_DEF)
	python3 $(FLOW_ROOT)/tests/cases/floorplan/spare_off_plan.py $(FLOORPLAN_DEF) $(PLACED_DEF)
	@mkdir -p $(dir $(CHAIN_HOOKS_LOG))
	CHAIN_TEST_ODB=$(FLOORPLAN_ODB) CHAIN_TEST_FLOW=$(FLOW_ROOT)/flow $(LAYPNR) -exit \
	  $(FLOW_ROOT)/tests/cases/floorplan/chain_end_hooks.tcl > $(CHAIN_HOOKS_LOG) 2>&1; status=$$?; \
	grep -E "^chain_end_hooks" $(CHAIN_HOOKS_LOG); \
	if [ $$status -ne 0 ] || ! grep -qx "chain_end_hooks PASS" $(CHAIN_HOOKS_LOG); then \
	  tail -5 $(CHAIN_HOOKS_LOG); echo "check-floorplan: FAIL, scan hooks (exit $$status)"; exit 1; fi

.PHONY: synth floorplan place cts route eco final eqcheck equiv
synth: $(SYNTH_NETLIST)
cts: $(CTS_ODB)
route: $(ROUTED_ODB)
eco: $(ECO_ODB)
final: $(FINAL_GDS)
floorplan: $(FLOORPLAN_ODB)
place: $(PLACED_DEF)
eqcheck: $(EQCHECK_PASS)
equiv: $(EQCHECK_PASS)
