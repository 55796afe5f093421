# -----------------------------------------------------------------------------
# eco_timing.tcl : routed timing of both modes at one corner
# -----------------------------------------------------------------------------
# The modes are timed at one corner in one session, as sign-off times them,
# so that each port budget counts from the mean clock arrival of this corner
# alone. With both corners in one session the reference pins are a
# compromise between them. The two modes share no clock, so neither moves
# the reference pins of the other. The test pins take their functional
# values in the func mode.

set corner    $::env(RMC_ECO_CORNER)
set libraries $::env([string toupper $corner]_LIB_FILES)
foreach library $libraries {
  read_liberty $library
}
read_db $::env(RMC_ECO_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
unset -nocomplain ::env(RMC_TEST_PINS_FREE)

# =============================================================================
# Modes
# =============================================================================

set_mode func
define_scene func -mode func -liberty $libraries
read_sdc $::env(RMC_SDC)

set_mode shift
define_scene shift -mode shift -liberty $libraries
read_sdc $::env(RMC_SHIFT_SDC)

# =============================================================================
# Parasitics
# =============================================================================

# The parasitics are sign-off's extraction (flow/extract_routed.tcl). The
# kit has one set of extraction rules, so the first corner extracts and the
# second reads its file.
source $::env(RMC_FLOW)/extract_routed.tcl
set spef $::env(RMC_ECO_SPEF)
if {![file exists $spef]} {
  extract_routed [file rootname $spef]
} else {
  read_spef $spef
}

# Both modes are read again on the parasitics, because each port budget takes
# its reference pin from the clock arrivals at read time, which lacked the
# wires before (6 ps of shift-mode hold at SS on the layout of run F11).
foreach {mode sdc} [list func $::env(RMC_SDC) shift $::env(RMC_SHIFT_SDC)] {
  set_mode $mode
  read_sdc $sdc
}

# the timer settings that the tools keep for these sessions
source $::env(RMC_ECO_TIMER)

# =============================================================================
# Results
# =============================================================================

# one line for each mode: worst setup and hold slack in ps, then the slew,
# capacitance and fanout violations of the corner
set slew   [sta::max_slew_violation_count]
set load   [sta::max_capacitance_violation_count]
set fanout [sta::max_fanout_violation_count]
set out [open $::env(RMC_ECO_RESULT) w]
foreach scene [sta::scenes] {
  set setup [expr {[sta::worst_slack_scene $scene max] * 1e12}]
  set hold  [expr {[sta::worst_slack_scene $scene min] * 1e12}]
  puts $out [format "%s\t%s\t%.2f\t%.2f\t%d\t%d\t%d" [$scene name] $corner $setup $hold $slew $load $fanout]
  puts [format "eco timing: %s %s setup %.2f ps, hold %.2f ps" [$scene name] $corner $setup $hold]
}
close $out
puts "eco timing: $corner slew $slew, capacitance $load, fanout $fanout violations"

# A change's own paths (RMC_ECO_PATHS: a label, then an end pin or port,
# then a net to pass or nothing), worst setup and hold in each mode for
# each launching clock, in ps.
if {[info exists ::env(RMC_ECO_PATHS)]} {
  set handle [open $::env(RMC_ECO_PATHS)]
  set specs [split [string trim [read $handle]] \n]
  close $handle
  set out [open $::env(RMC_ECO_PATHS_RESULT) w]
  set report [file rootname $::env(RMC_ECO_PATHS_RESULT)].rpt
  foreach spec $specs {
    lassign [split $spec \t] label end through
    set escaped [string map {[ \\[ ] \\]} $end]
    set target [expr {[string first / $end] >= 0 ? [get_pins $escaped] : [get_ports $escaped]}]
    if {![llength $target]} {
      utl::error FLW 130 "eco timing: path $label: no pin or port $end"
    }
    set options [list -to $target]
    if {$through ne ""} {
      set net [get_nets [string map {[ \\[ ] \\]} $through]]
      if {![llength $net]} {
        utl::error FLW 131 "eco timing: path $label: no net $through"
      }
      lappend options -through $net
    }
    set found 0
    foreach scene [sta::scenes] {
      set_mode [$scene name]
      foreach clock [get_clocks *] {
        foreach delay {max min} {
          report_checks {*}$options -from $clock -path_delay $delay -scene [$scene name] -digits 2 > $report
          set handle [open $report]
          set text [read $handle]
          close $handle
          set start ""
          foreach line [split $text \n] {
            regexp {^Startpoint: (\S+)} $line -> start
            if {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} {
              incr found
              puts $out [format "%s\t%s\t%s\t%s\t%s\t%s\t%.2f" $label [$scene name] $corner [get_name $clock] \
                           [expr {$delay eq "max" ? "setup" : "hold"}] $start $slack]
            }
          }
        }
      }
    }
    if {!$found} {
      utl::error FLW 132 "eco timing: path $label has no timed path"
    }
  }
  close $out
  puts "eco timing: paths of the change written to $::env(RMC_ECO_PATHS_RESULT)"
}

# failing ends
report_checks -path_delay max -slack_max 0 -group_path_count 100 -format end -digits 2
report_checks -path_delay min -slack_max 0 -group_path_count 100 -format end -digits 2
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 2
report_checks -path_delay min -format full_clock_expanded -fields {fanout capacitance slew} -digits 2
