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

# The guard keeps setup above RMC_HOLD_SETUP_GUARD, but a hold buffer on a
# trunk still costs the setup paths through it. On the first layouts of
# release 1.5 two of them, 74 ps, stood on the worst path at SS (+84 ps),
# right behind u_pipe_arb.op_flow[6], where the trunk forks to the late
# miss-file entries that needed them. Hold buffers on the paths under
# RMC_HOLD_TRUNK_GUARD are taken out, and hold is repaired again with that
# guard, so that the delay goes on the branches to the short-path sinks.
set trunk_guard $::env(RMC_HOLD_TRUNK_GUARD)
set block [ord::get_db_block]
set trunk_buffers {}
foreach path [find_timing_paths -path_delay max -slack_max $trunk_guard -group_path_count 1000 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {$cell eq ""} continue
    set name [get_full_name $cell]
    if {[regexp {^hold[0-9]+$} $name] && $name ni $trunk_buffers} {
      lappend trunk_buffers $name
    }
  }
}
puts "route repair: [llength $trunk_buffers] hold buffers on paths under $trunk_guard ps of setup slack taken out"
if {[llength $trunk_buffers]} {
  remove_buffers {*}$trunk_buffers
  estimate_parasitics -global_routing
  repair_timing -hold -hold_margin $route_hold_margin -setup_margin $trunk_guard
}
detailed_placement
global_route -end_incremental
