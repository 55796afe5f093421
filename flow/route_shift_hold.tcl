# -----------------------------------------------------------------------------
# route_shift_hold.tcl : shift-mode hold on the global routes
# -----------------------------------------------------------------------------

source $::env(RMC_FLOW)/shift_hold.tcl

global_route -start_incremental
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental
