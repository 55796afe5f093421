# -----------------------------------------------------------------------------
# check_grid.tcl : supply connection check after the power grid
# -----------------------------------------------------------------------------

foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(REPORTS_DIR)/2_grid_$net.rpt
}

# every macro supply pin on its net
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      puts "grid: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      incr unconnected
    }
  }
}
if {$unconnected} {
  utl::error FLW 30 "grid: $unconnected macro supply pins are not connected"
}

# floorplan for the floorplan check
write_def $::env(RESULTS_DIR)/2_floorplan.def
