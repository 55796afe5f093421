# -----------------------------------------------------------------------------
# check_place.tcl : placement, constraint and supply checks after placement
# -----------------------------------------------------------------------------

set reports $::env(REPORTS_DIR)

# legal cells and macros
check_placement -verbose -report_file_name $reports/3_placement.rpt

# supplies, now with every cell on the rails
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/3_grid_$net.rpt
}

# Every endpoint timed, every register clocked, no loop and every generated
# clock tied to its master. The check lists a forwarded clock's output port
# as an untimed endpoint, although its generated clock times the port, so
# ports that are clock sources are taken off the list. Any other object
# listed is a failure.
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $reports/3_check_setup.rpt
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set in [open $reports/3_check_setup.rpt]
set findings {}
foreach line [split [read $in] \n] {
  set object [string trim $line]
  if {[string match "  *" $line] && $object ni $clock_ports} {
    lappend findings $object
  }
}
close $in
if {[llength $findings]} {
  puts [join $findings \n]
  utl::error FLW 40 "check_setup: [llength $findings] gaps in the constraints, see $reports/3_check_setup.rpt"
}

# worst paths, late at the slow corner and early at both
set paths $reports/3_worst_paths.rpt
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 > $paths
report_checks -corner slow -path_delay max -group_path_count 50 -format end -digits 1 >> $paths
report_checks -corner fast -path_delay min -group_path_count 20 -format end -digits 1 >> $paths
report_checks -corner slow -path_delay min -group_path_count 20 -format end -digits 1 >> $paths
foreach corner {slow fast} {
  puts [format "timing %s: setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# placed design for the floorplan check and the early sign-off run
write_def $::env(RESULTS_DIR)/3_place.def
