# -----------------------------------------------------------------------------
# layout_checks.mk : own checks of the routed slice against its targets
# -----------------------------------------------------------------------------

LAYOUT_CHECKS_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

include $(LAYOUT_CHECKS_ROOT)/mk/grades.mk

LAYOUT_CHECKS_DIR     ?= build/layout_checks$(CHECK_SUFFIX)
LAYOUT_CHECKS_DOC     ?= $(if $(CHECK_GRADE),$(LAYOUT_CHECKS_DIR)/skew_schedule.rst,$(LAYOUT_CHECKS_ROOT)/doc/skew_schedule.rst)
LAYOUT_CHECKS_THREADS ?= 4
LAYOUT_CHECKS_TIMEOUT ?= 1800
FLOW_HOME             ?= /opt/orfs/flow
OPENROAD              ?= openroad
TCLSH                 ?= tclsh

FINAL_DEF  ?= build/rmc_slice/final/rmc_slice.def
FINAL_SPEF ?= build/rmc_slice/views/rmc_slice.spef

# The flow repairs hold after the clock tree and again after global routing,
# so the hold buffer check must find the buffers of that repair.
LAYOUT_CHECKS_HOLD_REPAIR ?= 1

# =============================================================================
# Inputs
# =============================================================================

LAYOUT_CHECKS_KIT      := $(FLOW_HOME)/platforms/asap7
LAYOUT_CHECKS_SDC      := $(LAYOUT_CHECKS_ROOT)/constraints/func.sdc
LAYOUT_CHECKS_SCHEDULE := $(LAYOUT_CHECKS_ROOT)/flow/skew_schedule.tsv
LAYOUT_CHECKS_SCRIPTS  := $(LAYOUT_CHECKS_ROOT)/scripts
LAYOUT_CHECKS_TESTS    := $(LAYOUT_CHECKS_ROOT)/tests/cases
LAYOUT_CHECKS_LEFS     := $(addprefix $(LAYOUT_CHECKS_KIT)/lef/,asap7_tech_1x_201209.lef \
                            asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
                            asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_64x256.lef fakeram_256x128.lef)

# $(call layout_checks_libs,CORNER): NLDM views of the three thresholds at
# one corner, and the SRAMs' typical views
layout_checks_libs = $(foreach vt,L R SL,$(addprefix $(LAYOUT_CHECKS_KIT)/lib/NLDM/asap7sc7p5t_, \
                       AO_$(vt)VT_$(1)_nldm_211120.lib.gz INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
                       OA_$(vt)VT_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
                       SEQ_$(vt)VT_$(1)_nldm_220123.lib)) \
                     $(LAYOUT_CHECKS_KIT)/lib/NLDM/fakeram7_64x256.lib $(LAYOUT_CHECKS_KIT)/lib/NLDM/fakeram_256x128.lib

LAYOUT_CHECKS_ENV = CHECK_LEFS="$(LAYOUT_CHECKS_LEFS)" CHECK_THREADS=$(LAYOUT_CHECKS_THREADS) $(CHECK_PERIOD_ENV)
LAYOUT_CHECKS_RUN = timeout $(LAYOUT_CHECKS_TIMEOUT) $(OPENROAD) -no_init -no_splash -exit

# The layout inputs are found by wildcard, so that a missing one reaches the
# recipe and fails there with a clear line instead of a missing rule.
LAYOUT_CHECKS_LAYOUT = $(wildcard $(FINAL_DEF) $(FINAL_SPEF))

# $(call layout_checks_inputs,CHECK,FILES): fails the check on a missing file
define layout_checks_inputs
	@mkdir -p $(LAYOUT_CHECKS_DIR)/tests
	@for file in $(2); do \
	  test -f $$file || { echo "$(1) FAIL cannot run: $$file is missing"; exit 1; }; \
	done
endef

# $(call layout_checks_pass,CHECK,LOG,COMMAND): runs a check, which passes
# only with exit 0 and its PASS line. A crash, a time-out or a log without a
# verdict fails.
define layout_checks_pass
	@$(3) > $(2) 2>&1; status=$$?; \
	grep -E '^$(1) (PASS|FAIL)' $(2) | tail -1; \
	if [ $$status -ne 0 ] || ! grep -qE '^$(1) PASS' $(2); then \
	  grep -qE '^$(1) (PASS|FAIL)' $(2) || echo "$(1) FAIL cannot run (exit $$status), see $(2)"; \
	  exit 1; \
	fi
endef

# $(call layout_checks_bad,CHECK,LOG,COMMAND,CASE,PHRASE): runs a check on a
# bad input, which must fail it for the right reason, not for want of input
define layout_checks_bad
	@$(3) > $(2) 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && grep -E '^$(1) FAIL' $(2) | grep -v 'cannot run' | grep -q '$(5)'; then \
	  echo "$(1) test $(4): fails as it must"; \
	else \
	  echo "$(1) test $(4): the check did not fail on the bad input (exit $$status), see $(2)"; \
	  exit 1; \
	fi
endef

# =============================================================================
# Clock tree
# =============================================================================

# Arrivals at every clk_core sink, one corner per session.
LAYOUT_CHECKS_ARRIVALS = CLOCK_TREE_STEP=arrivals CHECK_NAME=clock_tree CHECK_SDC=$(LAYOUT_CHECKS_SDC) \
                         CHECK_SCHEDULE=$(LAYOUT_CHECKS_SCHEDULE) $(LAYOUT_CHECKS_ENV)

$(LAYOUT_CHECKS_DIR)/arrivals_%.tsv: $(LAYOUT_CHECKS_LAYOUT) $(LAYOUT_CHECKS_SDC) $(LAYOUT_CHECKS_SCHEDULE) \
                                     $(LAYOUT_CHECKS_SCRIPTS)/check_clock_tree.tcl
	$(call layout_checks_inputs,clock_tree,$(FINAL_DEF) $(FINAL_SPEF))
	@$(LAYOUT_CHECKS_ARRIVALS) CHECK_CORNER=$* CHECK_LIBS="$(call layout_checks_libs,$*)" \
	  CHECK_DEF=$(FINAL_DEF) CHECK_SPEF=$(FINAL_SPEF) CHECK_ARRIVALS=$@ \
	  $(LAYOUT_CHECKS_RUN) $(LAYOUT_CHECKS_SCRIPTS)/check_clock_tree.tcl > $(@:.tsv=.log) 2>&1 \
	  || { grep -E '^clock_tree FAIL' $(@:.tsv=.log) || tail -5 $(@:.tsv=.log); rm -f $@; exit 1; }
	@tail -1 $(@:.tsv=.log)

# Bad input: the largest leaf net outside the skew schedule made slow, at SS.
$(LAYOUT_CHECKS_DIR)/tests/late_leaf.spef: $(LAYOUT_CHECKS_LAYOUT) $(LAYOUT_CHECKS_TESTS)/clock_tree/late_leaf.py \
                                           $(LAYOUT_CHECKS_SCHEDULE)
	$(call layout_checks_inputs,clock_tree,$(FINAL_SPEF))
	python3 $(LAYOUT_CHECKS_TESTS)/clock_tree/late_leaf.py $(FINAL_SPEF) $@ $(LAYOUT_CHECKS_SCHEDULE)

$(LAYOUT_CHECKS_DIR)/tests/late_leaf_SS.tsv: $(LAYOUT_CHECKS_DIR)/tests/late_leaf.spef $(LAYOUT_CHECKS_SDC) \
                                            $(LAYOUT_CHECKS_SCHEDULE) $(LAYOUT_CHECKS_SCRIPTS)/check_clock_tree.tcl
	@$(LAYOUT_CHECKS_ARRIVALS) CHECK_CORNER=SS CHECK_LIBS="$(call layout_checks_libs,SS)" \
	  CHECK_DEF=$(FINAL_DEF) CHECK_SPEF=$< CHECK_ARRIVALS=$@ \
	  $(LAYOUT_CHECKS_RUN) $(LAYOUT_CHECKS_SCRIPTS)/check_clock_tree.tcl > $(@:.tsv=.log) 2>&1 \
	  || { grep -E '^clock_tree FAIL' $(@:.tsv=.log) || tail -5 $(@:.tsv=.log); rm -f $@; exit 1; }

# Bad input: every planned offset moved by 40 ps.
$(LAYOUT_CHECKS_DIR)/tests/off_plan.tsv: $(LAYOUT_CHECKS_SCHEDULE) $(LAYOUT_CHECKS_TESTS)/clock_tree/off_plan.py
	@mkdir -p $(@D)
	python3 $(LAYOUT_CHECKS_TESTS)/clock_tree/off_plan.py $< $@

# $(call layout_checks_judge,CHECK,SS_ARRIVALS,SCHEDULE,REPORT,DOC)
layout_checks_judge = CLOCK_TREE_STEP=judge CHECK_NAME=$(strip $(1)) CHECK_ARRIVALS_SS=$(strip $(2)) \
                      CHECK_ARRIVALS_FF=$(LAYOUT_CHECKS_DIR)/arrivals_FF.tsv CHECK_SCHEDULE=$(strip $(3)) \
                      CHECK_REPORT=$(strip $(4)) CHECK_DOC=$(strip $(5)) \
                      timeout 300 $(TCLSH) $(LAYOUT_CHECKS_SCRIPTS)/check_clock_tree.tcl

LAYOUT_CHECKS_CORNERS = $(LAYOUT_CHECKS_DIR)/arrivals_SS.tsv $(LAYOUT_CHECKS_DIR)/arrivals_FF.tsv

.PHONY: clock-insertion clock-skew skew-offsets

clock-insertion: $(LAYOUT_CHECKS_CORNERS) $(LAYOUT_CHECKS_DIR)/tests/late_leaf_SS.tsv
	$(call layout_checks_bad,clock_insertion,$(LAYOUT_CHECKS_DIR)/tests/clock_insertion.log,\
	  $(call layout_checks_judge,clock_insertion,$(LAYOUT_CHECKS_DIR)/tests/late_leaf_SS.tsv,\
	  $(LAYOUT_CHECKS_SCHEDULE),$(LAYOUT_CHECKS_DIR)/tests/clock_insertion.rpt,),late_leaf,missed at SS)
	$(call layout_checks_pass,clock_insertion,$(LAYOUT_CHECKS_DIR)/clock_insertion.log,\
	  $(call layout_checks_judge,clock_insertion,$(LAYOUT_CHECKS_DIR)/arrivals_SS.tsv,\
	  $(LAYOUT_CHECKS_SCHEDULE),$(LAYOUT_CHECKS_DIR)/clock_insertion.rpt,))
	$(call check_clocks,clock_insertion,$(LAYOUT_CHECKS_DIR)/tests/clock_insertion.rpt)
	$(call check_clocks,clock_insertion,$(LAYOUT_CHECKS_DIR)/clock_insertion.rpt)

clock-skew: $(LAYOUT_CHECKS_CORNERS) $(LAYOUT_CHECKS_DIR)/tests/late_leaf_SS.tsv
	$(call layout_checks_bad,clock_skew,$(LAYOUT_CHECKS_DIR)/tests/clock_skew.log,\
	  $(call layout_checks_judge,clock_skew,$(LAYOUT_CHECKS_DIR)/tests/late_leaf_SS.tsv,\
	  $(LAYOUT_CHECKS_SCHEDULE),$(LAYOUT_CHECKS_DIR)/tests/clock_skew.rpt,),late_leaf,missed at SS)
	$(call layout_checks_pass,clock_skew,$(LAYOUT_CHECKS_DIR)/clock_skew.log,\
	  $(call layout_checks_judge,clock_skew,$(LAYOUT_CHECKS_DIR)/arrivals_SS.tsv,\
	  $(LAYOUT_CHECKS_SCHEDULE),$(LAYOUT_CHECKS_DIR)/clock_skew.rpt,))
	$(call check_clocks,clock_skew,$(LAYOUT_CHECKS_DIR)/tests/clock_skew.rpt)
	$(call check_clocks,clock_skew,$(LAYOUT_CHECKS_DIR)/clock_skew.rpt)

# The schedule document is written from the routed design on every run,
# whether the offsets pass or not.
skew-offsets: $(LAYOUT_CHECKS_CORNERS) $(LAYOUT_CHECKS_DIR)/tests/off_plan.tsv
	$(call layout_checks_bad,skew_offsets,$(LAYOUT_CHECKS_DIR)/tests/skew_offsets.log,\
	  $(call layout_checks_judge,skew_offsets,$(LAYOUT_CHECKS_DIR)/arrivals_SS.tsv,\
	  $(LAYOUT_CHECKS_DIR)/tests/off_plan.tsv,$(LAYOUT_CHECKS_DIR)/tests/skew_offsets.rpt,\
	  $(LAYOUT_CHECKS_DIR)/tests/skew_schedule.rst),off_plan,missed at)
	$(call layout_checks_pass,skew_offsets,$(LAYOUT_CHECKS_DIR)/skew_offsets.log,\
	  $(call layout_checks_judge,skew_offsets,$(LAYOUT_CHECKS_DIR)/arrivals_SS.tsv,\
	  $(LAYOUT_CHECKS_SCHEDULE),$(LAYOUT_CHECKS_DIR)/skew_offsets.rpt,$(LAYOUT_CHECKS_DOC)))
	$(call check_clocks,skew_offsets,$(LAYOUT_CHECKS_DIR)/tests/skew_offsets.rpt)
	$(call check_clocks,skew_offsets,$(LAYOUT_CHECKS_DIR)/skew_offsets.rpt)

# =============================================================================
# Cells
# =============================================================================

# $(call layout_checks_cells,CHECK,DEF,REPORT)
layout_checks_cells = CHECK_NAME=$(strip $(1)) CHECK_DEF=$(strip $(2)) CHECK_REPORT=$(strip $(3)) \
                      HOLD_REPAIR=$(LAYOUT_CHECKS_HOLD_REPAIR) $(LAYOUT_CHECKS_ENV) \
                      $(LAYOUT_CHECKS_RUN) $(LAYOUT_CHECKS_SCRIPTS)/check_cells.tcl

# Bad inputs: hold buffers copied and renamed, and cells swapped to SLVT.
LAYOUT_CHECKS_BAD_CELLS = $(addprefix $(LAYOUT_CHECKS_DIR)/tests/,hold_area.def hold_renamed.def slvt.def)

$(LAYOUT_CHECKS_BAD_CELLS) &: $(LAYOUT_CHECKS_LAYOUT) $(LAYOUT_CHECKS_TESTS)/cells/bad_cells.py
	$(call layout_checks_inputs,cells,$(FINAL_DEF))
	python3 $(LAYOUT_CHECKS_TESTS)/cells/bad_cells.py $(FINAL_DEF) $(LAYOUT_CHECKS_DIR)/tests $(LAYOUT_CHECKS_LEFS)

.PHONY: hold-buffer-area slvt-share

hold-buffer-area: $(LAYOUT_CHECKS_BAD_CELLS)
	$(call layout_checks_inputs,hold_buffer_area,$(FINAL_DEF))
	$(call layout_checks_bad,hold_buffer_area,$(LAYOUT_CHECKS_DIR)/tests/hold_area.log,\
	  $(call layout_checks_cells,hold_buffer_area,$(LAYOUT_CHECKS_DIR)/tests/hold_area.def,\
	  $(LAYOUT_CHECKS_DIR)/tests/hold_area.rpt),hold_area,limit under)
	$(call layout_checks_bad,hold_buffer_area,$(LAYOUT_CHECKS_DIR)/tests/hold_renamed.log,\
	  $(call layout_checks_cells,hold_buffer_area,$(LAYOUT_CHECKS_DIR)/tests/hold_renamed.def,\
	  $(LAYOUT_CHECKS_DIR)/tests/hold_renamed.rpt),hold_renamed,no hold repair buffers found)
	$(call layout_checks_pass,hold_buffer_area,$(LAYOUT_CHECKS_DIR)/hold_buffer_area.log,\
	  $(call layout_checks_cells,hold_buffer_area,$(FINAL_DEF),$(LAYOUT_CHECKS_DIR)/hold_buffer_area.rpt))

slvt-share: $(LAYOUT_CHECKS_BAD_CELLS)
	$(call layout_checks_inputs,slvt_share,$(FINAL_DEF))
	$(call layout_checks_bad,slvt_share,$(LAYOUT_CHECKS_DIR)/tests/slvt.log,\
	  $(call layout_checks_cells,slvt_share,$(LAYOUT_CHECKS_DIR)/tests/slvt.def,\
	  $(LAYOUT_CHECKS_DIR)/tests/slvt.rpt),slvt,limit 25)
	$(call layout_checks_pass,slvt_share,$(LAYOUT_CHECKS_DIR)/slvt_share.log,\
	  $(call layout_checks_cells,slvt_share,$(FINAL_DEF),$(LAYOUT_CHECKS_DIR)/slvt_share.rpt))

# =============================================================================
# Miss-file decision in one cycle
# =============================================================================

# $(call layout_checks_cycle,SDC,REPORT)
layout_checks_cycle = CHECK_SDC=$(strip $(1)) CHECK_REPORT=$(strip $(2)) CHECK_DEF=$(FINAL_DEF) CHECK_SPEF=$(FINAL_SPEF) \
                      CHECK_LIBS="$(call layout_checks_libs,SS)" $(LAYOUT_CHECKS_ENV) \
                      $(LAYOUT_CHECKS_RUN) $(LAYOUT_CHECKS_SCRIPTS)/check_miss_file_cycle.tcl

# Bad input: the constraints with a two-cycle exception on the decision.
$(LAYOUT_CHECKS_DIR)/tests/multicycle.sdc: $(LAYOUT_CHECKS_SDC) $(LAYOUT_CHECKS_TESTS)/miss_file_cycle/multicycle.sdc
	@mkdir -p $(@D)
	cat $^ > $@

.PHONY: miss-file-cycle

miss-file-cycle: $(LAYOUT_CHECKS_DIR)/tests/multicycle.sdc
	$(call layout_checks_inputs,miss_file_cycle,$(FINAL_DEF) $(FINAL_SPEF))
	$(call layout_checks_bad,miss_file_cycle,$(LAYOUT_CHECKS_DIR)/tests/miss_file_cycle.log,\
	  $(call layout_checks_cycle,$<,$(LAYOUT_CHECKS_DIR)/tests/miss_file_cycle.rpt),multicycle,changed by an exception)
	$(call layout_checks_pass,miss_file_cycle,$(LAYOUT_CHECKS_DIR)/miss_file_cycle.log,\
	  $(call layout_checks_cycle,$(LAYOUT_CHECKS_SDC),$(LAYOUT_CHECKS_DIR)/miss_file_cycle.rpt))
	$(call check_clocks,miss_file_cycle,$(LAYOUT_CHECKS_DIR)/tests/miss_file_cycle.rpt)
	$(call check_clocks,miss_file_cycle,$(LAYOUT_CHECKS_DIR)/miss_file_cycle.rpt)

# =============================================================================
# Reset pins through the synchronizer clears
# =============================================================================

# $(call layout_checks_reset,CORNER,SDC,SPEF,REPORT)
layout_checks_reset = CHECK_CORNER=$(strip $(1)) CHECK_SDC=$(strip $(2)) CHECK_SPEF=$(strip $(3)) \
                      CHECK_REPORT=$(strip $(4)) CHECK_DEF=$(FINAL_DEF) CHECK_LIBS="$(call layout_checks_libs,$(strip $(1)))" \
                      $(LAYOUT_CHECKS_ENV) $(LAYOUT_CHECKS_RUN) $(LAYOUT_CHECKS_SCRIPTS)/check_reset_clear.tcl

# Bad input: the constraints with output budgets that leave too little time.
$(LAYOUT_CHECKS_DIR)/tests/wide_budgets.sdc: $(LAYOUT_CHECKS_SDC) $(LAYOUT_CHECKS_TESTS)/reset_clear/wide_budgets.sdc
	@mkdir -p $(@D)
	cat $^ > $@

# Bad input: the net at the divider hold's clear pins made slow.
$(LAYOUT_CHECKS_DIR)/tests/slow_hold_clear.spef: $(LAYOUT_CHECKS_LAYOUT) $(LAYOUT_CHECKS_TESTS)/reset_clear/slow_hold_clear.py
	$(call layout_checks_inputs,reset_clear,$(FINAL_SPEF))
	python3 $(LAYOUT_CHECKS_TESTS)/reset_clear/slow_hold_clear.py $(FINAL_SPEF) $@

.PHONY: reset-clear

reset-clear: $(LAYOUT_CHECKS_DIR)/tests/wide_budgets.sdc $(LAYOUT_CHECKS_DIR)/tests/slow_hold_clear.spef
	$(call layout_checks_inputs,reset_clear,$(FINAL_DEF) $(FINAL_SPEF))
	$(call layout_checks_bad,reset_clear,$(LAYOUT_CHECKS_DIR)/tests/reset_clear.log,\
	  $(call layout_checks_reset,SS,$<,$(FINAL_SPEF),$(LAYOUT_CHECKS_DIR)/tests/reset_clear.rpt),wide_budgets,over its bound)
	$(call layout_checks_bad,reset_clear,$(LAYOUT_CHECKS_DIR)/tests/slow_hold_clear.log,\
	  $(call layout_checks_reset,SS,$(LAYOUT_CHECKS_SDC),$(LAYOUT_CHECKS_DIR)/tests/slow_hold_clear.spef,\
	  $(LAYOUT_CHECKS_DIR)/tests/slow_hold_clear.rpt),slow_hold_clear,through the divider hold)
	$(call layout_checks_pass,reset_clear,$(LAYOUT_CHECKS_DIR)/reset_clear_SS.log,\
	  $(call layout_checks_reset,SS,$(LAYOUT_CHECKS_SDC),$(FINAL_SPEF),$(LAYOUT_CHECKS_DIR)/reset_clear_SS.rpt))
	$(call layout_checks_pass,reset_clear,$(LAYOUT_CHECKS_DIR)/reset_clear_FF.log,\
	  $(call layout_checks_reset,FF,$(LAYOUT_CHECKS_SDC),$(FINAL_SPEF),$(LAYOUT_CHECKS_DIR)/reset_clear_FF.rpt))
	$(call check_clocks,reset_clear,$(LAYOUT_CHECKS_DIR)/tests/reset_clear.rpt)
	$(call check_clocks,reset_clear,$(LAYOUT_CHECKS_DIR)/tests/slow_hold_clear.rpt)
	$(call check_clocks,reset_clear,$(LAYOUT_CHECKS_DIR)/reset_clear_SS.rpt)
	$(call check_clocks,reset_clear,$(LAYOUT_CHECKS_DIR)/reset_clear_FF.rpt)

# =============================================================================
# Path classes
# =============================================================================

# Worst slack of each path class of the grade's plan in the functional mode,
# at SS and FF, on the finished layout. A report, not a check: it fails only
# when it cannot run.
# $(call layout_checks_classes,CORNER)
layout_checks_classes = CHECK_CORNER=$(1) CHECK_SDC=$(LAYOUT_CHECKS_SDC) CHECK_SPEF=$(FINAL_SPEF) CHECK_DEF=$(FINAL_DEF) \
                        CHECK_REPORT=$(LAYOUT_CHECKS_DIR)/path_classes_$(1).rpt CHECK_LIBS="$(call layout_checks_libs,$(1))" \
                        $(LAYOUT_CHECKS_ENV) $(LAYOUT_CHECKS_RUN) $(LAYOUT_CHECKS_SCRIPTS)/path_classes.tcl \
                        > $(LAYOUT_CHECKS_DIR)/path_classes_$(1).log 2>&1 \
                        || { tail -5 $(LAYOUT_CHECKS_DIR)/path_classes_$(1).log; exit 1; }

.PHONY: path-classes
path-classes:
	$(call layout_checks_inputs,path_classes,$(FINAL_DEF) $(FINAL_SPEF))
	@rm -f $(LAYOUT_CHECKS_DIR)/path_classes_SS.rpt $(LAYOUT_CHECKS_DIR)/path_classes_FF.rpt
	@$(call layout_checks_classes,SS)
	@$(call layout_checks_classes,FF)
	$(call check_clocks,path_classes,$(LAYOUT_CHECKS_DIR)/path_classes_SS.rpt)
	$(call check_clocks,path_classes,$(LAYOUT_CHECKS_DIR)/path_classes_FF.rpt)
	@cat $(LAYOUT_CHECKS_DIR)/path_classes_SS.rpt $(LAYOUT_CHECKS_DIR)/path_classes_FF.rpt

# =============================================================================
# All layout checks
# =============================================================================

# Every check runs, and the misses are listed by their keys. The cell checks
# do not depend on the clocks, so they run at 937.5 MHz only.
LAYOUT_CHECKS_CELLS := hold-buffer-area slvt-share
LAYOUT_CHECKS       := clock-insertion clock-skew skew-offsets $(if $(CHECK_GRADE),,$(LAYOUT_CHECKS_CELLS)) \
                       miss-file-cycle reset-clear path-classes
LAYOUT_CHECKS_NAME  := layout-checks$(if $(CHECK_GRADE),-$(CHECK_GRADE))

.PHONY: layout-checks
layout-checks:
	@failed=""; \
	for target in $(LAYOUT_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed="$$failed $$(echo $$target | tr - _)"; \
	done; \
	if [ -n "$$failed" ]; then echo "$(LAYOUT_CHECKS_NAME) at clk_core $(CHECK_CORE_PERIOD) ps: FAIL$$failed"; exit 1; fi; \
	echo "$(LAYOUT_CHECKS_NAME) at clk_core $(CHECK_CORE_PERIOD) ps: PASS"

# =============================================================================
# Grades
# =============================================================================

# Every timed check has a target at each grade (make reset-clear-g1000),
# which runs it into that grade's folder.
LAYOUT_CHECKS_TIMED := $(filter-out $(LAYOUT_CHECKS_CELLS),$(LAYOUT_CHECKS)) layout-checks

define layout_checks_grade
.PHONY: $(addsuffix -$(1),$(LAYOUT_CHECKS_TIMED))
$(addsuffix -$(1),$(LAYOUT_CHECKS_TIMED)): %-$(1):
	@$$(MAKE) --no-print-directory -f $$(firstword $$(MAKEFILE_LIST)) $$* CHECK_GRADE=$(1)
endef
$(foreach grade,$(CHECK_GRADES),$(eval $(call layout_checks_grade,$(grade))))
