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

include $(FLOW_ROOT)/mk/grades.mk

# =============================================================================
# Inputs
# =============================================================================

# The macros have a typical view only, which serves every corner.
VIEWS_LIBS_SS := $(SLOW_LIBS) $(MACRO_LIBS)
VIEWS_LIBS_FF := $(subst _SS_,_FF_,$(SLOW_LIBS)) $(MACRO_LIBS)
VIEWS_LIBS_TT := $(subst _SS_,_TT_,$(SLOW_LIBS)) $(MACRO_LIBS)
VIEWS_RULES   := $(PLATFORM_DIR)/rcx_patterns.rules

# The routed database is made by the flow unless VIEWS_FROM points elsewhere.
VIEWS_FLOW    := $(if $(filter $(LAYOUT_RESULTS)/6_final,$(VIEWS_SOURCE)),$(FINAL_GDS))

# The constraints and timing models of 937.5 MHz have no suffix, those of a
# grade its name (func_g1000.sdc, rmc_slice_g1000_SS.lib).
VIEWS_SUFFIXES := $(addprefix _,$(CHECK_GRADES))
VIEWS_STEM     := $(VIEWS_OUT)/$(FLOW_TOP)
VIEWS_LAYOUT   := $(VIEWS_STEM).lef $(VIEWS_STEM).v
VIEWS_TIMING   := $(foreach suffix,_ $(addsuffix _,$(VIEWS_SUFFIXES)),$(VIEWS_CORNERS:%=$(VIEWS_STEM)$(suffix)%.lib))
VIEWS_SDCS     := $(foreach mode,func shift,$(VIEWS_OUT)/$(mode).sdc $(VIEWS_SUFFIXES:%=$(VIEWS_OUT)/$(mode)%.sdc))
VIEWS_MODELS   := $(VIEWS_WORK)/model.sdc $(VIEWS_SUFFIXES:%=$(VIEWS_WORK)/model%.sdc)
VIEWS_FILES    := $(VIEWS_STEM).gds $(VIEWS_STEM).def $(VIEWS_LAYOUT) $(VIEWS_STEM).spef $(VIEWS_TIMING) $(VIEWS_SDCS)

# $(call views_suffix,STEM): _GRADE of a file stem such as func_g1000 or
# _g1000_SS, empty at 937.5 MHz
views_suffix = $(addprefix _,$(filter $(CHECK_GRADES),$(subst _, ,$(1))))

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

# Each mode's constraints at each grade, with the clk_core period fixed in
# the file, so that the NIC top sets no environment variable.
$(VIEWS_SDCS): $(VIEWS_OUT)/%.sdc: flow-always
	@mkdir -p $(@D)
	@tclsh $(FLOW_ROOT)/scripts/views_sdc.tcl $(FLOW_ROOT)/constraints/$(firstword $(subst _, ,$*)).sdc $@ \
	  $(CORE_PERIOD$(call views_suffix,$*)) "$(GRADE_NAME$(call views_suffix,$*))"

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

# The models read the functional constraints of their grade without the
# driving cell, so that no driver's delay can enter the arcs. The top drives
# each pin itself.
$(VIEWS_MODELS): $(VIEWS_WORK)/%.sdc: $(filter $(VIEWS_OUT)/func%,$(VIEWS_SDCS))
	@mkdir -p $(@D)
	@sed '/^[[:space:]]*set_driving_cell/d' $(VIEWS_OUT)/func$(call views_suffix,$*).sdc > $@.new
	@if grep -n set_driving_cell $@.new; then echo "views: driving cell left in $@"; rm -f $@.new; exit 1; fi
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "views: $(notdir $@) changed"; fi

$(VIEWS_WORK)/timing.sha: $(VIEWS_WORK)/layout.sha flow-always
	$(call stamp,$(VIEWS_WORK)/layout.sha tools/write_views_timing.tcl,$(notdir $(VIEWS_LIBS_SS) $(VIEWS_LIBS_FF) $(VIEWS_LIBS_TT)))

# Every corner is written in a session of its own, because with several
# corners loaded the fast model takes the slow corner's minimum period.
# The grades' models differ in clk_core's minimum period alone. It is the
# period less the worst slack inside the block, so it holds the setup
# uncertainty of 3% of the period (983.5 ps at 937.5 MHz and 981.5 ps at
# the 1,000 MHz grade, on release 1.5's layout at SS), and each grade gets
# models of its own.
$(VIEWS_TIMING): $(VIEWS_STEM)%.lib: $(VIEWS_WORK)/timing.sha $(VIEWS_MODELS) $(VIEWS_STEM).spef
	@test -n "$(VIEWS_LIBS_$(lastword $(subst _, ,$*)))" || { echo "views: no libraries for $(notdir $@)"; exit 1; }
	@rm -f $@
	@echo "views: $(notdir $@) from $(VIEWS_SOURCE).odb"
	@cd $(VIEWS_WORK) && VIEWS_DB=$(VIEWS_SOURCE).odb VIEWS_SPEF=$(VIEWS_STEM).spef \
	  VIEWS_SDC=$(VIEWS_WORK)/model$(call views_suffix,$*).sdc VIEWS_LIBS="$(VIEWS_LIBS_$(lastword $(subst _, ,$*)))" \
	  VIEWS_LIB=$@ VIEWS_THREADS=$(VIEWS_THREADS) \
	  $(LAYPNR) -exit $(FLOW_ROOT)/tools/write_views_timing.tcl > timing$*.log 2>&1 \
	  || { rm -f $@; tail -20 timing$*.log; exit 1; }
	@if $(call SDC_MISSES,$(VIEWS_WORK)/timing$*.log); then rm -f $@; exit 1; fi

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
	@if grep -HE "^\[ERROR|^Error" $(VIEWS_WORK)/layout.log $(VIEWS_WORK)/extract.log \
	  $(patsubst $(VIEWS_STEM)%.lib,$(VIEWS_WORK)/timing%.log,$(VIEWS_TIMING)); then exit 1; fi
	@ls -l $(VIEWS_FILES)
