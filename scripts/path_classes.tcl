# -----------------------------------------------------------------------------
# path_classes.tcl : worst slack of each path class of the grade plan
# -----------------------------------------------------------------------------

set report_name path_classes

proc fail {message} {
  global report_name
  puts "$report_name FAIL $message"
  exit 1
}

foreach name {CHECK_CORNER CHECK_DEF CHECK_SPEF CHECK_SDC CHECK_LEFS CHECK_LIBS CHECK_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "cannot run: $name is not set"
  }
}
foreach file [concat $::env(CHECK_DEF) $::env(CHECK_SPEF) $::env(CHECK_SDC) $::env(CHECK_LEFS) $::env(CHECK_LIBS)] {
  if {![file isfile $file]} {
    fail "cannot run: $file is missing"
  }
}
set_thread_count [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 4}]

# =============================================================================
# Routed block at one corner
# =============================================================================

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)

# =============================================================================
# Classes
# =============================================================================

# $(worst delay args): the least slack of the paths that the arguments
# select, in ps, and its endpoint; none where no constrained path exists
proc worst {delay args} {
  set least ""
  set where "none"
  foreach end [find_timing_paths -path_delay $delay {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {![string is double -strict $slack]} {
      fail "cannot run: slack '$slack' is no number"
    }
    if {$least eq "" || $slack < $least} {
      set least $slack
      set where [get_full_name [get_property $end endpoint]]
    }
  }
  return [list $least $where]
}

set miss_file [get_pins -quiet u_miss_file.*/D]
set classes [list \
  "worst setup"          max {} \
  "miss-file registers"  max [list -to $miss_file] \
  "req_ inputs"          max [list -from [get_ports req_*]] \
  "rsp_ready input"      max [list -from [get_ports rsp_ready]] \
  "rsp_ outputs"         max [list -to [get_ports rsp_*]] \
  "cfg_ inputs"          max [list -from [get_ports cfg_*]] \
  "cfg_ outputs"         max [list -to [get_ports cfg_*]] \
  "host_ inputs"         max [list -from [get_ports host_*]] \
  "host_ outputs"        max [list -to [get_ports host_*]] \
  "worst hold"           min {} \
  "host_ inputs, hold"   min [list -from [get_ports host_*]] \
  "host_ outputs, hold"  min [list -to [get_ports host_*]] \
  "req_ inputs, hold"    min [list -from [get_ports req_*]] \
]

set report [open $::env(CHECK_REPORT) w]
set periods [lmap clock [all_clocks] { format "%s %.2f" [get_name $clock] [get_property $clock period] }]
puts $report "$report_name: worst slack of each path class at $::env(CHECK_CORNER), $::env(CHECK_SDC)"
puts $report "clocks: [join $periods {, }] ps"
puts $report ""
puts $report [format "%-22s %-6s %10s  %s" Class Check "Slack ps" Endpoint]
foreach {name delay selection} $classes {
  lassign [worst $delay {*}$selection] slack where
  set shown [expr {$slack eq "" ? "none" : [format %.1f $slack]}]
  puts $report [format "%-22s %-6s %10s  %s" $name [expr {$delay eq "max" ? "setup" : "hold"}] $shown $where]
}
close $report
puts "$report_name: [expr {[llength $classes] / 3}] classes at $::env(CHECK_CORNER) in $::env(CHECK_REPORT)"
