# -----------------------------------------------------------------------------
# route_repair.tcl : repair on the global routes, hold guarded
# -----------------------------------------------------------------------------
# The stock repair of this stage (SKIP_INCREMENTAL_REPAIR) mends setup and
# hold in one call, whose hold repair spends setup at SS down to zero. Here
# setup is repaired first and hold after it, in both modes, keeping setup at
# SS above RMC_HOLD_SETUP_GUARD.

global_route -start_incremental
estimate_parasitics -global_routing
repair_design_helper
detailed_placement
global_route -end_incremental

# setup
global_route -start_incremental
estimate_parasitics -global_routing
repair_timing_helper -setup
detailed_placement
global_route -end_incremental

# hold in both modes
source $::env(RMC_FLOW)/shift_hold.tcl

# In the first whole sign-off run two shift-mode endpoints from req_data
# missed hold at FF by 1.2 ps after this repair with a 10 ps margin, so the
# estimate on the global routes was at least 11.2 ps more hopeful than the
# extracted routes there. This repair takes 10 ps more. A variant build can
# set RMC_ROUTE_HOLD_EXTRA (ps) to try another value.
set route_hold_extra 10
if {[info exists ::env(RMC_ROUTE_HOLD_EXTRA)]} {
  set route_hold_extra $::env(RMC_ROUTE_HOLD_EXTRA)
}
set route_hold_margin [expr {$::env(HOLD_SLACK_MARGIN) + $route_hold_extra}]

global_route -start_incremental
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $route_hold_margin -setup_margin $::env(RMC_HOLD_SETUP_GUARD)
detailed_placement
global_route -end_incremental
