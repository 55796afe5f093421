# -----------------------------------------------------------------------------
# views.mk : hand-off views of the routed slice
# -----------------------------------------------------------------------------
# Included by the root Makefile after flow.mk, whose names it uses. VIEWS_FROM
# is the stem of the routed database, its DEF and its GDS.

VIEWS_FROM    ?= $(LAYOUT_RESULTS)/6_final
VIEWS_DIR     ?= $(FLOW_BUILD)/views
VIEWS_SOURCE  := $(abspath $(VIEWS_FROM))
VIEWS_OUT     := $(abspath $(VIEWS_DIR))
VIEWS_WORK    := $(VIEWS_OUT)/work
VIEWS_THREADS ?= 4
VIEWS_CORNERS ?= SS FF TT

# =============================================================================
# Inputs
# =============================================================================

# The macros have a typical view only, which serves every corner.
VIEWS_LIBS_SS := $(SLOW_LIBS) $(MACRO_LIBS)
VIEWS_LIBS_FF := $(subst _SS_,_FF_,$(SLOW_LIBS)) $(MACRO_LIBS)
VIEWS_LIBS_TT := $(subst _SS_,_TT_,$(SLOW_LIBS)) $(MACRO_LIBS)
VIEWS_RULES   := $(PLATFORM_DIR)/rcx_patterns.rules
SHIFT_SDC     := constraints/shift.sdc

# The routed database is made by the flow unless VIEWS_FROM points elsewhere.
VIEWS_FLOW    := $(if $(filter $(LAYOUT_RESULTS)/6_final,$(VIEWS_SOURCE)),$(FINAL_GDS))

VIEWS_STEM    := $(VIEWS_OUT)/$(FLOW_TOP)
VIEWS_LAYOUT  := $(VIEWS_STEM).lef $(VIEWS_STEM).v
VIEWS_TIMING  := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_STEM)_$(corner).lib)
VIEWS_FILES   := $(VIEWS_STEM).gds $(VIEWS_STEM).def $(VIEWS_LAYOUT) $(VIEWS_STEM).spef $(VIEWS_TIMING) \
                 $(VIEWS_OUT)/func.sdc $(VIEWS_OUT)/shift.sdc

# =============================================================================
# Copies
# =============================================================================

# $(call copy_changed,file): copies the file to the target only when their
# contents differ, so the target keeps its date otherwise
define copy_changed
	@mkdir -p $(@D)
	@test -s $(1) || { echo "views: $(1) is missing or empty"; exit 1; }
	@if cmp -s $(1) $@; then :; else cp $(1) $@; echo "views: $(notdir $@) copied"; fi
endef

$(VIEWS_STEM).gds: $(VIEWS_FLOW) flow-always
	$(call copy_changed,$(VIEWS_SOURCE).gds)

$(VIEWS_STEM).def: $(VIEWS_FLOW) flow-always
	$(call copy_changed,$(VIEWS_SOURCE).def)

$(VIEWS_OUT)/func.sdc: flow-always
	$(call copy_changed,$(FLOW_ROOT)/$(FUNC_SDC))

$(VIEWS_OUT)/shift.sdc: flow-always
	$(call copy_changed,$(FLOW_ROOT)/$(SHIFT_SDC))

# =============================================================================
# Abstract, netlist and parasitics
# =============================================================================

$(VIEWS_WORK)/layout.sha: $(VIEWS_FLOW) flow-always
	@test -s $(VIEWS_SOURCE).odb || { echo "views: $(VIEWS_SOURCE).odb is missing or empty"; exit 1; }
	$(call stamp,$(VIEWS_SOURCE).odb tools/write_views.tcl,$$($(LAYPNR) -version 2>&1 | tail -1))

$(VIEWS_LAYOUT) &: $(VIEWS_WORK)/layout.sha
	@rm -f $(VIEWS_LAYOUT)
	@echo "views: $(notdir $(VIEWS_LAYOUT)) from $(VIEWS_SOURCE).odb"
	@cd $(VIEWS_WORK) && VIEWS_DB=$(VIEWS_SOURCE).odb VIEWS_STEM=$(VIEWS_STEM) \
	  VIEWS_THREADS=$(VIEWS_THREADS) $(LAYPNR) -exit $(FLOW_ROOT)/tools/write_views.tcl > layout.log 2>&1 \
	  || { rm -f $(VIEWS_LAYOUT); tail -20 layout.log; exit 1; }

# The parasitics are sign-off's extraction, in OpenROAD from the final DEF
# (flow/extract.tcl). laypnr's own extraction read 8.0% more net
# capacitance on release 1.2's layout (run record 009).
$(VIEWS_STEM).spef: $(VIEWS_STEM).def flow/extract.tcl
	@rm -f $@
	@echo "views: $(notdir $@) from $(VIEWS_STEM).def"
	@mkdir -p $(VIEWS_WORK)
	@cd $(VIEWS_WORK) && RMC_EXTRACT_DEF=$(VIEWS_STEM).def RMC_EXTRACT_SPEF=$@ \
	  TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef SC_LEF= ADDITIONAL_LEFS="$(CELL_LEFS)" \
	  PLATFORM_DIR=$(PLATFORM_DIR) RCX_RULES=$(VIEWS_RULES) \
	  openroad -no_splash -no_init -threads $(VIEWS_THREADS) -exit $(FLOW_ROOT)/flow/extract.tcl > extract.log 2>&1 \
	  || { rm -f $@; tail -20 extract.log; exit 1; }

# =============================================================================
# Timing models
# =============================================================================

# The models read the functional constraints without their driving cell, so
# that no driver's delay can enter the arcs. The top drives each pin itself.
$(VIEWS_WORK)/model.sdc: flow-always
	@mkdir -p $(@D)
	@sed '/^[[:space:]]*set_driving_cell/d' $(FLOW_ROOT)/$(FUNC_SDC) > $@.new
	@if grep -n set_driving_cell $@.new; then echo "views: driving cell left in $@"; rm -f $@.new; exit 1; fi
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "views: model.sdc changed"; fi

$(VIEWS_WORK)/timing.sha: $(VIEWS_WORK)/layout.sha flow-always
	$(call stamp,$(VIEWS_WORK)/layout.sha tools/write_views_timing.tcl,$(notdir $(VIEWS_LIBS_SS) $(VIEWS_LIBS_FF) $(VIEWS_LIBS_TT)))

# Every corner is written in a session of its own, because with several
# corners loaded the fast model takes the slow corner's minimum period.
$(VIEWS_STEM)_%.lib: $(VIEWS_WORK)/timing.sha $(VIEWS_WORK)/model.sdc $(VIEWS_STEM).spef
	@test -n "$(VIEWS_LIBS_$*)" || { echo "views: no libraries for corner $*"; exit 1; }
	@rm -f $@
	@echo "views: $(notdir $@) from $(VIEWS_SOURCE).odb"
	@cd $(VIEWS_WORK) && VIEWS_DB=$(VIEWS_SOURCE).odb VIEWS_SPEF=$(VIEWS_STEM).spef VIEWS_SDC=$(VIEWS_WORK)/model.sdc \
	  VIEWS_LIBS="$(VIEWS_LIBS_$*)" VIEWS_LIB=$@ VIEWS_THREADS=$(VIEWS_THREADS) \
	  $(LAYPNR) -exit $(FLOW_ROOT)/tools/write_views_timing.tcl > timing_$*.log 2>&1 \
	  || { rm -f $@; tail -20 timing_$*.log; exit 1; }
	@if $(call SDC_MISSES,$(VIEWS_WORK)/timing_$*.log); then rm -f $@; exit 1; fi

# =============================================================================
# Views
# =============================================================================

# One laypnr session at a time, each on VIEWS_THREADS threads.
.NOTPARALLEL: views

.PHONY: views
views: $(VIEWS_FILES)
	@for file in $(VIEWS_FILES); do \
	  test -s $$file || { echo "views: $$file is missing or empty"; exit 1; }; \
	done
	@if grep -HE "^\[ERROR|^Error" $(VIEWS_WORK)/layout.log $(VIEWS_WORK)/extract.log $(VIEWS_CORNERS:%=$(VIEWS_WORK)/timing_%.log); then exit 1; fi
	@ls -l $(VIEWS_FILES)
