# -----------------------------------------------------------------------------
# report_paths.tcl : worst late paths of the placed design
# -----------------------------------------------------------------------------
# Run by laypnr in the layout results folder with REPORT_LIBS (slow corner
# libraries) and REPORT_OUT set. The failing-path list tells for each
# register whether logic, wire or skew takes its time, for every register
# within 100 ps of failing.

foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db 3_place.odb
read_sdc 3_place.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set out $::env(REPORT_OUT)
report_failing_paths -format tsv -slack_max 100 -max_count 400 -file $out/near_paths.tsv
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 > $out/worst_paths.rpt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $out/worst_ends.rpt
report_wns -digits 1
report_tns -digits 1
