# -----------------------------------------------------------------------------
# grades.mk : clock grades of the own checks and views
# -----------------------------------------------------------------------------

ifndef GRADES_INCLUDED
GRADES_INCLUDED := 1

# CHECK_GRADE is empty at 937.5 MHz and g1000 at the 1,000 MHz grade. Each
# grade times at its own clk_core period, in ps, and writes its own folder.
# The period is handed to the constraints by every recipe, so that a stray
# RMC_CORE_PERIOD in the environment cannot move one grade's figures into
# the other's folder.
CHECK_GRADE        ?=
CHECK_GRADES       := g1000
CORE_PERIOD        := 1066.67
CORE_PERIOD_g1000  := 1000.0
GRADE_NAME         := 937.5 MHz
GRADE_NAME_g1000   := the 1,000 MHz grade
CHECK_CORE_PERIOD  := $(if $(CHECK_GRADE),$(CORE_PERIOD_$(CHECK_GRADE)),$(CORE_PERIOD))
CHECK_SUFFIX       := $(if $(CHECK_GRADE),_$(CHECK_GRADE))
CHECK_PERIOD_ENV    = RMC_CORE_PERIOD=$(CHECK_CORE_PERIOD)

ifeq ($(CHECK_CORE_PERIOD),)
  $(error CHECK_GRADE=$(CHECK_GRADE) is no clock grade; the grades are $(CHECK_GRADES))
endif

# An RMC_CORE_PERIOD from the command line or the environment that is not
# the grade's period fails the timed checks, because their recipes time at
# the grade's period whatever it says.
CHECK_PERIOD_CLASH := $(if $(filter command line environment,$(origin RMC_CORE_PERIOD)),$(if \
                        $(filter $(CHECK_CORE_PERIOD),$(RMC_CORE_PERIOD)),,RMC_CORE_PERIOD=$(RMC_CORE_PERIOD) is \
                        not the period of this grade ($(CHECK_CORE_PERIOD) ps): make NAME-g1000 times the grade))

# $(call check_clocks,CHECK,REPORT): fails unless the report was timed at
# the grade's clk_core period, as its clocks line gives it; check_clocks_run
# is the same command for use inside a shell line
check_clocks_run = $(if $(CHECK_PERIOD_CLASH),echo "$(1) FAIL $(CHECK_PERIOD_CLASH)" && false,awk -v want=$(CHECK_CORE_PERIOD) -v check=$(1) ' \
  /^clocks:? / { for (i = 2; i < NF; i++) if ($$i == "clk_core") { found = 1; got = $$(i + 1) + 0 } } \
  END { \
    if (!found) { print check " FAIL cannot run: $(2) gives no clk_core period"; exit 1 } \
    if (got - want > 0.005 || want - got > 0.005) { \
      print check " FAIL timed at clk_core " got " ps, not at the grade'"'"'s " want " ps, see $(2)"; exit 1 } \
  }' $(2))

define check_clocks
	@$(call check_clocks_run,$(1),$(2))
endef

endif
