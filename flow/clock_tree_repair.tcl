# -----------------------------------------------------------------------------
# clock_tree_repair.tcl : macro clocks, scan order and repair after the tree
# -----------------------------------------------------------------------------

source $::env(RMC_FLOW)/macro_clocks.tcl
source $::env(RMC_FLOW)/scan_reorder.tcl

# The port budgets count from the mean clock arrival at the registers, which
# only exists once the tree is built, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(RMC_SDC)
estimate_parasitics -placement

# Setup first, and hold after it with setup at SS kept above the guard
repair_timing_helper -setup

source $::env(RMC_FLOW)/shift_hold.tcl
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(RMC_HOLD_SETUP_GUARD)

detailed_placement
check_placement -verbose

write_def $::env(RESULTS_DIR)/4_cts.def
