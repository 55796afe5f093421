# -----------------------------------------------------------------------------
# change_checks.mk : own checks of a metal-only change's layout
# -----------------------------------------------------------------------------

.PHONY: change-check-floorplan change-check-lef-pins

# Floorplan and scan targets on the change's finished layout. The spare
# cells that the change took may leave their tie, and the check must fail
# on the same layout with that list left out.
change-check-floorplan:
	python3 $(FLOW_ROOT)/scripts/check_floorplan --used $(SPARE_REPORT) $(FLOORPLAN_DEF) $(CHANGE_FINAL_DEF) $(FLOW_ROOT)/flow/config.mk
	@python3 $(FLOW_ROOT)/scripts/check_floorplan $(FLOORPLAN_DEF) $(CHANGE_FINAL_DEF) $(FLOW_ROOT)/flow/config.mk \
	  > $(CHANGE_DIFF_DIR)/floorplan_unlisted.log 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && grep -q "^FAIL: spare cell" $(CHANGE_DIFF_DIR)/floorplan_unlisted.log; then \
	  echo "change-check-floorplan: with the used spares unlisted the check fails, as it must"; \
	else echo "change-check-floorplan: FAIL, the layout passed with its used spares unlisted (exit $$status)"; exit 1; fi

# pins of the change's abstract against the release it was made on
change-check-lef-pins:
	@$(MAKE) --no-print-directory lef-pins VIEWS_COMPARE_VIEWS=$(CHANGE_VIEWS) VIEWS_COMPARE_DIR=$(CHANGE_BUILD)/views_compare \
	  LEF_PINS_REFERENCE=$(abspath $(VIEWS_DIR))/$(FLOW_TOP).lef

# Masks that the change needs: the layers whose shapes differ from the
# release's GDS. Every base layer must be equal, and a copy of the change's
# layout with one cell moved must be refused.
PYTHON_EXE ?= python3
MASKS_DIR  := $(CHANGE_BUILD)/masks

.PHONY: change-check-masks
change-check-masks:
	@mkdir -p $(MASKS_DIR)
	$(PYTHON_EXE) $(FLOW_ROOT)/tests/cases/masks/moved_cell.py $(CHANGE_FINAL_GDS) $(MASKS_DIR)/moved_cell.gds
	@$(PYTHON_EXE) $(FLOW_ROOT)/scripts/gds_xor.py $(FINAL_GDS) $(MASKS_DIR)/moved_cell.gds \
	  $(PLATFORM_DIR)/KLayout/asap7.lyp $(MASKS_DIR)/moved_cell.tsv > $(MASKS_DIR)/moved_cell.log 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && grep -q "FAIL, base layers differ" $(MASKS_DIR)/moved_cell.log; then \
	  echo "change-check-masks: the layout with a moved cell is refused, as it must be"; \
	else tail -3 $(MASKS_DIR)/moved_cell.log; echo "change-check-masks: FAIL, a moved cell was not refused (exit $$status)"; exit 1; fi
	$(PYTHON_EXE) $(FLOW_ROOT)/scripts/gds_xor.py $(FINAL_GDS) $(CHANGE_FINAL_GDS) $(PLATFORM_DIR)/KLayout/asap7.lyp $(MASKS_DIR)/masks.tsv
