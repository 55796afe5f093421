# -----------------------------------------------------------------------------
# Makefile : build, check and sign-off targets of the cache slice
# -----------------------------------------------------------------------------
SHELL        := /bin/bash
DESIGN       := rmc_slice
CONFIG       := signoff/$(DESIGN).toml
BUILD        := build
SIGNOFF_JOBS ?= 8

.PHONY: all help function early check-floorplan ci signoff

all: help

help:
	@echo "make function         testbench, design and mutant checks on the RTL"
	@echo "make sim              every bench run in the simulator"
	@echo "make model            protocol model checks (outside CI)"
	@echo "make model-faults     each protocol fix switched off must fail"
	@echo "make place            synthesis, floorplan and global placement"
	@echo "make equiv            placed netlist against the RTL"
	@echo "make early            constraint and tap checks on the placed design"
	@echo "make check-floorplan  floorplan and scan targets on the placed design"
	@echo "make signoff          every level to GDS and the whole sign-off run"

# tool recipes and flow stages
-include tools/flow.mk
-include tools/sim.mk
-include mk/model.mk

# functional sign-off checks on the sources
function:
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out $(BUILD)/signoff/function

# constraints and taps on the placed database
early: place
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

ci: function place equiv early check-floorplan
