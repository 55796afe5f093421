# -----------------------------------------------------------------------------
# clock_tree.tcl : wire values and skew schedule before the tree
# -----------------------------------------------------------------------------

# Clock wires are estimated on M5, where the tree is routed, rather than
# with the platform's far higher resistance for all clock wires.
set_wire_rc -clock -layer M5

# =============================================================================
# Skew schedule
# =============================================================================

# Each scheduled group gets its offset as a clock latency on its register
# and macro clock pins, which the tree builder turns into skew and then
# removes. Clock gates in a group take the offset of the registers behind them.
set schedule [open $::env(RMC_FLOW)/skew_schedule.tsv]
foreach line [split [read $schedule] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign [split $line \t] group pattern offset reason
  set pins {}
  foreach pin [get_pins $pattern] {
    if {![string match ICG* [get_property [get_property $pin instance] ref_name]]} {
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0} {
    utl::error FLW 60 "skew schedule: group $group matches no clock pin"
  }
  set_clock_latency $offset $pins
  puts [format "skew schedule: %-18s %5d ps on %d pins" $group $offset [llength $pins]]
}
close $schedule
