# -----------------------------------------------------------------------------
# views_compare.mk : timing models read at the top, against the block
# -----------------------------------------------------------------------------

VIEWS_COMPARE_ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

include $(VIEWS_COMPARE_ROOT)/mk/grades.mk

VIEWS_COMPARE_DIR       ?= build/views_compare$(CHECK_SUFFIX)
VIEWS_COMPARE_VIEWS     ?= build/rmc_slice/views
VIEWS_COMPARE_CORNERS   ?= SS FF
VIEWS_COMPARE_TOLERANCE ?= 5.0
VIEWS_COMPARE_THREADS   ?= 4
VIEWS_COMPARE_TIMEOUT   ?= 1800
FLOW_HOME               ?= /opt/orfs/flow
OPENROAD                ?= openroad
TCLSH                   ?= tclsh

# =============================================================================
# Inputs
# =============================================================================

VIEWS_COMPARE_KIT     := $(FLOW_HOME)/platforms/asap7
VIEWS_COMPARE_SCRIPTS := $(VIEWS_COMPARE_ROOT)/scripts
VIEWS_COMPARE_TESTS   := $(VIEWS_COMPARE_ROOT)/tests/cases/views
VIEWS_COMPARE_TECH    := $(VIEWS_COMPARE_KIT)/lef/asap7_tech_1x_201209.lef
VIEWS_COMPARE_LEFS    := $(VIEWS_COMPARE_TECH) $(addprefix $(VIEWS_COMPARE_KIT)/lef/, \
                           asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
                           asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_64x256.lef fakeram_256x128.lef)
VIEWS_COMPARE_DEF     := $(VIEWS_COMPARE_VIEWS)/rmc_slice.def
VIEWS_COMPARE_SPEF    := $(VIEWS_COMPARE_VIEWS)/rmc_slice.spef
VIEWS_COMPARE_LEF     := $(VIEWS_COMPARE_VIEWS)/rmc_slice.lef

# The block is timed with the hand-off constraints of the grade, which fix
# the clk_core period, and the top at the periods that they set. The grade's
# timing models are its own.
VIEWS_COMPARE_SDC     := $(VIEWS_COMPARE_VIEWS)/func$(CHECK_SUFFIX).sdc
VIEWS_COMPARE_MODEL    = $(VIEWS_COMPARE_VIEWS)/rmc_slice$(CHECK_SUFFIX)_$(1).lib

# $(call views_compare_libs,CORNER): NLDM views of the three thresholds at
# one corner, and the SRAMs' typical views
views_compare_libs = $(foreach vt,L R SL,$(addprefix $(VIEWS_COMPARE_KIT)/lib/NLDM/asap7sc7p5t_, \
                       AO_$(vt)VT_$(1)_nldm_211120.lib.gz INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
                       OA_$(vt)VT_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
                       SEQ_$(vt)VT_$(1)_nldm_220123.lib)) \
                     $(VIEWS_COMPARE_KIT)/lib/NLDM/fakeram7_64x256.lib $(VIEWS_COMPARE_KIT)/lib/NLDM/fakeram_256x128.lib

# The top needs only the driving buffer's library besides the model.
views_compare_top_libs = $(VIEWS_COMPARE_KIT)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib.gz

VIEWS_COMPARE_RUN = timeout $(VIEWS_COMPARE_TIMEOUT) $(OPENROAD) -no_init -no_splash -exit

# The views are found by wildcard, so that a missing one reaches the recipe
# and fails there with a clear line instead of a missing rule.
VIEWS_COMPARE_LAYOUT = $(wildcard $(VIEWS_COMPARE_DEF) $(VIEWS_COMPARE_SPEF) $(VIEWS_COMPARE_SDC))

# $(call views_compare_inputs,FILES): fails the check on a missing file
define views_compare_inputs
	@mkdir -p $(VIEWS_COMPARE_DIR)/tests
	@for file in $(1); do \
	  test -f $$file || { echo "views_compare FAIL cannot run: $$file is missing"; exit 1; }; \
	done
endef

# =============================================================================
# Routed block
# =============================================================================

# RMC_CORE_PERIOD is cleared, so that constraints which still read it time
# at their own period and the clocks check below sees it.
$(VIEWS_COMPARE_DIR)/block_%.tsv: $(VIEWS_COMPARE_LAYOUT) \
                                  $(VIEWS_COMPARE_SCRIPTS)/block_port_timing.tcl $(VIEWS_COMPARE_SCRIPTS)/port_slacks.tcl
	$(call views_compare_inputs,$(VIEWS_COMPARE_DEF) $(VIEWS_COMPARE_SPEF) $(VIEWS_COMPARE_SDC))
	@cd $(VIEWS_COMPARE_ROOT) && env -u RMC_CORE_PERIOD PORT_CORNER=$* PORT_DEF=$(abspath $(VIEWS_COMPARE_DEF)) \
	  PORT_SPEF=$(abspath $(VIEWS_COMPARE_SPEF)) PORT_SDC=$(abspath $(VIEWS_COMPARE_SDC)) PORT_LEFS="$(VIEWS_COMPARE_LEFS)" \
	  PORT_LIBS="$(call views_compare_libs,$*)" PORT_OUT=$(abspath $@) PORT_THREADS=$(VIEWS_COMPARE_THREADS) \
	  $(VIEWS_COMPARE_RUN) $(VIEWS_COMPARE_SCRIPTS)/block_port_timing.tcl > $(abspath $(@:.tsv=.log)) 2>&1 \
	  || { grep -E '^views_compare FAIL' $(@:.tsv=.log) || tail -5 $(@:.tsv=.log); rm -f $@; exit 1; }
	@tail -1 $(@:.tsv=.log)

# =============================================================================
# Top with the timing model
# =============================================================================

# $(call views_compare_top,CORNER,MODEL,ARRIVALS,OUT)
views_compare_top = TOP_CORNER=$(1) TOP_VERILOG=$(VIEWS_COMPARE_SCRIPTS)/top_timing.v \
                    TOP_LEFS="$(VIEWS_COMPARE_TECH) $(abspath $(VIEWS_COMPARE_LEF))" \
                    TOP_LIBS="$(call views_compare_top_libs,$(1))" TOP_MODEL=$(abspath $(2)) \
                    TOP_ARRIVALS=$(abspath $(3)) TOP_OUT=$(abspath $(4)) TOP_THREADS=$(VIEWS_COMPARE_THREADS) \
                    $(VIEWS_COMPARE_RUN) $(VIEWS_COMPARE_SCRIPTS)/top_timing.tcl

VIEWS_COMPARE_TOP_INPUTS = $(VIEWS_COMPARE_SCRIPTS)/top_timing.tcl $(VIEWS_COMPARE_SCRIPTS)/top_timing.v \
                           $(VIEWS_COMPARE_SCRIPTS)/port_slacks.tcl

$(VIEWS_COMPARE_DIR)/top_%.tsv: $(VIEWS_COMPARE_DIR)/block_%.tsv $(wildcard $(call VIEWS_COMPARE_MODEL,*)) \
                                $(VIEWS_COMPARE_TOP_INPUTS)
	$(call views_compare_inputs,$(VIEWS_COMPARE_LEF) $(call VIEWS_COMPARE_MODEL,$*))
	@$(call views_compare_top,$*,$(call VIEWS_COMPARE_MODEL,$*),$<,$@) > $(@:.tsv=.log) 2>&1 \
	  || { grep -E '^views_compare FAIL' $(@:.tsv=.log) || tail -5 $(@:.tsv=.log); rm -f $@; exit 1; }
	@tail -1 $(@:.tsv=.log)

# Bad input: the SS model with the setup arcs of req_valid 40 ps longer,
# compared with the block's own SS run. It is made again with each model.
$(VIEWS_COMPARE_DIR)/tests/changed_arc_SS.lib: $(VIEWS_COMPARE_TESTS)/changed_arc.py $(wildcard $(call VIEWS_COMPARE_MODEL,SS))
	$(call views_compare_inputs,$(call VIEWS_COMPARE_MODEL,SS))
	python3 $< $(call VIEWS_COMPARE_MODEL,SS) $@

$(VIEWS_COMPARE_DIR)/tests/top_SS.tsv: $(VIEWS_COMPARE_DIR)/tests/changed_arc_SS.lib $(VIEWS_COMPARE_DIR)/block_SS.tsv \
                                      $(VIEWS_COMPARE_TOP_INPUTS)
	@cp $(VIEWS_COMPARE_DIR)/block_SS.tsv $(VIEWS_COMPARE_DIR)/tests/block_SS.tsv
	@$(call views_compare_top,SS,$<,$(VIEWS_COMPARE_DIR)/block_SS.tsv,$@) > $(@:.tsv=.log) 2>&1 \
	  || { grep -E '^views_compare FAIL' $(@:.tsv=.log) || tail -5 $(@:.tsv=.log); rm -f $@; exit 1; }

# =============================================================================
# Comparison
# =============================================================================

# $(call views_compare_judge,DIR,CORNERS,REPORT)
views_compare_judge = COMPARE_DIR=$(strip $(1)) COMPARE_CORNERS="$(strip $(2))" COMPARE_REPORT=$(strip $(3)) \
                      COMPARE_TOLERANCE=$(VIEWS_COMPARE_TOLERANCE) \
                      timeout 300 $(TCLSH) $(VIEWS_COMPARE_SCRIPTS)/views_compare.tcl

VIEWS_COMPARE_RUNS = $(foreach corner,$(VIEWS_COMPARE_CORNERS),$(VIEWS_COMPARE_DIR)/top_$(corner).tsv)

# The block's runs take minutes and hold the outside arrivals: keep them.
.PRECIOUS: $(VIEWS_COMPARE_DIR)/block_%.tsv $(VIEWS_COMPARE_DIR)/top_%.tsv

# The bad input must fail at the changed pin, not for want of input; then
# the views are compared. Only exit 0 with the PASS line passes.
.PHONY: views-compare
views-compare: $(VIEWS_COMPARE_RUNS) $(VIEWS_COMPARE_DIR)/tests/top_SS.tsv
	@$(call views_compare_judge,$(VIEWS_COMPARE_DIR)/tests,SS,$(VIEWS_COMPARE_DIR)/tests/views_compare.rpt) \
	  > $(VIEWS_COMPARE_DIR)/tests/views_compare.log 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && ! grep -q 'cannot run' $(VIEWS_COMPARE_DIR)/tests/views_compare.log \
	   && grep -qE '^req_ inputs setup at SS: -[0-9.]+ ps at req_valid$$' $(VIEWS_COMPARE_DIR)/tests/views_compare.rpt; then \
	  echo "views_compare test changed_arc: fails as it must"; \
	else \
	  echo "views_compare test changed_arc: the check did not fail on the bad input (exit $$status)"; exit 1; \
	fi
	$(call check_clocks,views_compare,$(VIEWS_COMPARE_DIR)/tests/views_compare.rpt)
	@$(call views_compare_judge,$(VIEWS_COMPARE_DIR),$(VIEWS_COMPARE_CORNERS),$(VIEWS_COMPARE_DIR)/views_compare.rpt) \
	  > $(VIEWS_COMPARE_DIR)/views_compare.log 2>&1; status=$$?; \
	cat $(VIEWS_COMPARE_DIR)/views_compare.rpt 2>/dev/null; \
	grep -E '^views_compare (PASS|FAIL)' $(VIEWS_COMPARE_DIR)/views_compare.log | tail -1; \
	if [ $$status -ne 0 ] || ! grep -qE '^views_compare PASS' $(VIEWS_COMPARE_DIR)/views_compare.log; then \
	  grep -qE '^views_compare (PASS|FAIL)' $(VIEWS_COMPARE_DIR)/views_compare.log \
	    || echo "views_compare FAIL cannot run (exit $$status), see $(VIEWS_COMPARE_DIR)/views_compare.log"; \
	  if [ -f $(VIEWS_COMPARE_DIR)/views_compare.rpt ]; then \
	    $(call check_clocks_run,views_compare,$(VIEWS_COMPARE_DIR)/views_compare.rpt); \
	  fi; \
	  exit 1; \
	fi
	$(call check_clocks,views_compare,$(VIEWS_COMPARE_DIR)/views_compare.rpt)

# =============================================================================
# Hold between registers, for flat timing at the top
# =============================================================================

# $(call views_compare_hold,MODE,CORNER,REPORT)
views_compare_hold = cd $(VIEWS_COMPARE_ROOT) && HOLD_MODE=$(1) HOLD_CORNER=$(2) \
                     HOLD_DEF=$(abspath $(VIEWS_COMPARE_DEF)) HOLD_SPEF=$(abspath $(VIEWS_COMPARE_SPEF)) \
                     HOLD_SDC=$(VIEWS_COMPARE_ROOT)/constraints/$(1).sdc HOLD_LEFS="$(VIEWS_COMPARE_LEFS)" \
                     HOLD_LIBS="$(call views_compare_libs,$(2))" HOLD_REPORT=$(abspath $(3)) \
                     HOLD_THREADS=$(VIEWS_COMPARE_THREADS) $(CHECK_PERIOD_ENV) \
                     $(VIEWS_COMPARE_RUN) $(VIEWS_COMPARE_SCRIPTS)/internal_hold.tcl

# The worst register-to-register hold of each clock at FF in both modes,
# one corner per session; a report, not a check.
.PHONY: internal-hold
internal-hold:
	$(call views_compare_inputs,$(VIEWS_COMPARE_DEF) $(VIEWS_COMPARE_SPEF))
	@for mode in func shift; do \
	  $(call views_compare_hold,$$mode,FF,$(VIEWS_COMPARE_DIR)/hold_$${mode}_FF.rpt) \
	    > $(abspath $(VIEWS_COMPARE_DIR))/hold_$${mode}_FF.log 2>&1 \
	    || { grep -E '^internal_hold FAIL' $(VIEWS_COMPARE_DIR)/hold_$${mode}_FF.log \
	         || tail -5 $(VIEWS_COMPARE_DIR)/hold_$${mode}_FF.log; exit 1; }; \
	  cat $(VIEWS_COMPARE_DIR)/hold_$${mode}_FF.rpt; \
	done
	$(call check_clocks,internal_hold,$(VIEWS_COMPARE_DIR)/hold_func_FF.rpt)

# =============================================================================
# Grades
# =============================================================================

# The comparison and the hold report at each grade (make views-compare-g1000),
# into that grade's folder.
define views_compare_grade
.PHONY: views-compare-$(1) internal-hold-$(1)
views-compare-$(1) internal-hold-$(1): %-$(1):
	@$$(MAKE) --no-print-directory -f $$(firstword $$(MAKEFILE_LIST)) $$* CHECK_GRADE=$(1)
endef
$(foreach grade,$(CHECK_GRADES),$(eval $(call views_compare_grade,$(grade))))

# =============================================================================
# Pins of the abstract against an earlier release
# =============================================================================

# The NIC top sees no change of pin, layer or rectangle between releases.
# LEF_PINS_REFERENCE names the abstract of the release to compare with. The
# comparison must first fail on a copy of this abstract with one pin moved.
LEF_PINS_REFERENCE ?=

.PHONY: lef-pins
lef-pins:
	$(call views_compare_inputs,$(VIEWS_COMPARE_LEF) $(LEF_PINS_REFERENCE))
	@test -n "$(LEF_PINS_REFERENCE)" || { echo "lef_pins FAIL cannot run: LEF_PINS_REFERENCE is not set"; exit 1; }
	python3 $(VIEWS_COMPARE_ROOT)/tests/cases/lef_pins/moved_pin.py $(VIEWS_COMPARE_LEF)
	python3 $(VIEWS_COMPARE_SCRIPTS)/compare_lef_pins.py $(LEF_PINS_REFERENCE) $(VIEWS_COMPARE_LEF)
