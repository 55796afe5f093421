# -----------------------------------------------------------------------------
# Makefile : build, check and sign-off targets of the cache slice
# -----------------------------------------------------------------------------
SHELL        := /bin/bash
DESIGN       := rmc_slice
CONFIG       := signoff/$(DESIGN).toml
GRADE_CONFIG := signoff/$(DESIGN)_g1000.toml
BUILD        := build
SIGNOFF_JOBS ?= 8

.PHONY: all help function function-g1000 early early-g1000 design-g1000 check-design-g1000 picture picture-routed \
        picture-units ci signoff

all: help

help:
	@echo "make function         testbench, coverage, design and mutant checks on the RTL"
	@echo "make function-g1000   the same checks at the 1,000 MHz grade (level rmc_slice_g1000)"
	@echo "make design-g1000     write the grade's design file from design.json"
	@echo "make check-design-g1000  the committed design file of the grade against design.json"
	@echo "make drift-trace      clk_core and clk_host periods and phase drift in a trace of a grade run"
	@echo "make sim              every bench run in the simulator"
	@echo "make model            protocol model checks (outside CI)"
	@echo "make model-faults     each protocol fix switched off must fail"
	@echo "make place            synthesis, floorplan and global placement"
	@echo "make equiv            placed netlist against the RTL"
	@echo "make equiv-final      finished netlist against the RTL, every point proved"
	@echo "make cts|route|eco|final  clock trees, routing, the ECO stage, and the finished layout with its GDS"
	@echo "make views            hand-off views of the finished layout (GDS, LEF, Liberty, netlist, SPEF, SDC)"
	@echo "make views-compare    timing models read at a stand-in top, against the routed block"
	@echo "make lef-pins LEF_PINS_REFERENCE=LEF  pins of the abstract against an earlier release"
	@echo "make internal-hold    worst register-to-register hold at FF in both modes"
	@echo "make layout-checks    clock tree, schedule, cell, miss-file, reset-clear and path-class checks of the finished layout"
	@echo "make NAME-g1000       a timed check at the 1,000 MHz grade (layout-checks, reset-clear, path-classes,"
	@echo "                      miss-file-cycle, clock-insertion, clock-skew, skew-offsets, internal-hold, views-compare)"
	@echo "make early            constraint and tap checks on the placed design"
	@echo "make early-g1000      the same checks at the 1,000 MHz grade"
	@echo "make check-floorplan  floorplan and scan targets on the placed design"
	@echo "make picture          layout picture of the placed design for the README"
	@echo "make picture-routed   layout picture of the finished design, routes shown"
	@echo "make picture-units    unit map of the finished design for the README"
	@echo "make reset-x          four-state reset simulation of the RTL"
	@echo "make scan-shift       shift through every scan chain of the placed netlist"
	@echo "make change CHANGE=NAME  functional ECO (patches in eco/NAME/) on the routed database"
	@echo "make metal CHANGE=NAME   metal-only change on the spare cells (eco/NAME/change.mk sets CHANGE_METAL)"
	@echo "make metal-timing CHANGE=NAME  timing of that change and of its own paths at SS and FF"
	@echo "make signoff          every stage to GDS, the sign-off runs of both levels and the own checks at both clocks"

# tool recipes and flow stages
-include tools/flow.mk
-include tools/equiv.mk
-include tools/views.mk
-include tools/sim.mk
-include mk/model.mk
-include tools/checks.mk
-include mk/layout_checks.mk
-include mk/views_compare.mk
-include mk/change_source.mk
-include tools/change.mk
-include mk/change_checks.mk

# functional sign-off checks on the sources
function:
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/function

function-g1000: check-design-g1000
	signoff run $(GRADE_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants,coverage \
	  --out $(BUILD)/signoff/g1000_function

# constraints and taps on the placed database
early: place
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

early-g1000: place
	signoff run $(GRADE_CONFIG) -j $(SIGNOFF_JOBS) --early $(PLACED_DEF) --out $(BUILD)/signoff/g1000_early

# Design file of the 1,000 MHz grade, written from design.json. The check
# first reads design.json itself as a stale copy, which must fail.
GRADE_DESIGN := designs/$(DESIGN)_g1000.json

design-g1000:
	python3 scripts/grade_design design.json $(GRADE_DESIGN)

check-design-g1000:
	@mkdir -p $(BUILD)/grade_design
	@python3 scripts/grade_design --check design.json design.json > $(BUILD)/grade_design/stale_copy.txt; status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^grade_design: FAIL, design.json differs' $(BUILD)/grade_design/stale_copy.txt; then \
	  echo "check-design-g1000 test stale_copy: fails as it must"; \
	else \
	  cat $(BUILD)/grade_design/stale_copy.txt; \
	  echo "check-design-g1000 test stale_copy: the check did not fail on the bad input (exit $$status)"; exit 1; \
	fi
	python3 scripts/grade_design --check design.json $(GRADE_DESIGN)

# layout picture for the README, from the placed design
PICTURE := doc/images/rmc_slice_placed.png

picture: place
	mkdir -p $(BUILD)/picture
	IMAGE_NO_MESH=1 IMAGE_RESOLUTION=0.25 IMAGE_DEF=$(PLACED_DEF) IMAGE_PNG=$(BUILD)/picture/placed.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/image.tcl > $(BUILD)/picture/image.log 2>&1
	convert $(BUILD)/picture/placed.png -resize 50% -colors 16 $(PICTURE)

# layout picture of the finished design, routes shown
PICTURE_ROUTED := doc/images/rmc_slice_routed.png

picture-routed: final
	mkdir -p $(BUILD)/picture
	IMAGE_ROUTES=1 IMAGE_NO_MESH=1 IMAGE_RESOLUTION=0.25 IMAGE_DEF=$(abspath $(FINAL_DEF)) \
	  IMAGE_PNG=$(BUILD)/picture/routed.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/image.tcl > $(BUILD)/picture/routed.log 2>&1
	convert $(BUILD)/picture/routed.png -resize 50% -colors 32 $(PICTURE_ROUTED)

# unit map of the finished design for the README: cells by unit, macros,
# pins by interface, clock roots and the spare cell groups
PICTURE_UNITS := doc/images/rmc_slice_units.png

picture-units: final
	mkdir -p $(BUILD)/picture
	UNITS_MARK='^spare_' UNITS_MARK_LABEL="spare cell group" \
	  python3 scripts/draw_units.py $(abspath $(FINAL_DEF)) $(BUILD)/picture/units.ppm $(BUILD)/picture/units.mvg \
	  $(CELL_LEFS) > $(BUILD)/picture/units.log
	convert mvg:$(BUILD)/picture/units.mvg -depth 8 +dither -colors 255 -define png:exclude-chunks=date,time $(PICTURE_UNITS)

# functional checks of a change's patched sources
.PHONY: change-function
change-function: change-source
	signoff run signoff/$(DESIGN)_$(CHANGE).toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants,coverage \
	  --out $(BUILD)/signoff/$(CHANGE)_function

# CI. The function checks of the two levels run side by side, each on about
# half the machine, and so do their early checks.
CI_JOBS ?= 7

.PHONY: ci-function ci-early
ci-function:
	$(MAKE) --no-print-directory -j2 --output-sync=target function function-g1000 SIGNOFF_JOBS=$(CI_JOBS)

ci-early: place
	$(MAKE) --no-print-directory -j2 --output-sync=target early early-g1000 SIGNOFF_JOBS=$(CI_JOBS)

ci: ci-function sim drift-trace place equiv ci-early check-floorplan reset-x scan-shift

# Every stage to GDS with the ECO stage, the hand-off views, the sign-off
# runs of both levels, the bench with its premise assertions, the proof of
# the final netlist, the own checks on the finished layout and the views read
# at a stand-in top, each timed check at 937.5 MHz and at the 1,000 MHz
# grade. `make -j2 signoff` runs two parts side by side: the sign-off runs of
# both levels, which start together in one recipe, and the own checks of both
# grades, one after the other. Most of a sign-off run is spent in timing
# sessions of one thread each (about 95 minutes with both levels on release
# 2.0's layout), so the own checks fit beside them. Each part runs every step
# even when an earlier one failed and writes what failed into
# build/signoff/failed, and the target fails if any did.
CONFIG_G1000      := signoff/$(DESIGN)_g1000.toml
SIGNOFF_OUT       := $(BUILD)/signoff/full
SIGNOFF_OUT_G1000 := $(BUILD)/signoff/full_g1000
SIGNOFF_FLAGS     ?=
SIGNOFF_FAILED    := $(BUILD)/signoff/failed
SLICE_CHECKS      := reset-x sim equiv-final layout-checks internal-hold views-compare
G1000_CHECKS      := drift-trace layout-checks-g1000 internal-hold-g1000 views-compare-g1000
SIGNOFF_PARTS     := signoff-runs signoff-checks

.PHONY: signoff signoff-start signoff-slice signoff-g1000 checks-slice checks-g1000 $(SIGNOFF_PARTS)

signoff-start:
	@mkdir -p $(SIGNOFF_FAILED) && rm -f $(SIGNOFF_FAILED)/*

# The two runs side by side take 14 cores at most.
signoff-slice signoff-g1000 signoff-runs: SIGNOFF_JOBS = 7

signoff-slice: signoff-start final views
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || touch $(SIGNOFF_FAILED)/signoff

signoff-g1000: signoff-start final views
	signoff run $(CONFIG_G1000) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT_G1000) \
	  || touch $(SIGNOFF_FAILED)/signoff-g1000

# each own check of one grade, with its failure recorded
define signoff_checks_slice
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(abspath $(FINAL_NETLIST)) || touch $(SIGNOFF_FAILED)/scan-shift
	@for check in $(SLICE_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || touch $(SIGNOFF_FAILED)/$$check; \
	done
endef

define signoff_checks_g1000
	@for check in $(G1000_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || touch $(SIGNOFF_FAILED)/$$check; \
	done
endef

checks-slice: signoff-start final views
	$(signoff_checks_slice)

checks-g1000: signoff-start final views
	$(signoff_checks_g1000)

# both runs at once, each with its log beside its folder
signoff-runs: signoff-start final views
	@mkdir -p $(BUILD)/signoff
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) > $(SIGNOFF_OUT).log 2>&1 \
	  || touch $(SIGNOFF_FAILED)/signoff & \
	signoff run $(CONFIG_G1000) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT_G1000) > $(SIGNOFF_OUT_G1000).log 2>&1 \
	  || touch $(SIGNOFF_FAILED)/signoff-g1000 & \
	wait
	@cat $(SIGNOFF_OUT).log $(SIGNOFF_OUT_G1000).log

signoff-checks: signoff-start final views
	$(signoff_checks_slice)
	$(signoff_checks_g1000)

signoff: $(SIGNOFF_PARTS)
	@failed="$$(ls $(SIGNOFF_FAILED))"; \
	if [ -n "$$failed" ]; then echo "make signoff: FAIL in" $$failed; exit 1; fi; \
	echo "make signoff: every part passed"
