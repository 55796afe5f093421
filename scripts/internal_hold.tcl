# -----------------------------------------------------------------------------
# internal_hold.tcl : worst register-to-register hold of the routed slice
# -----------------------------------------------------------------------------

set check internal_hold

proc fail {message} {
  global check
  puts "$check FAIL $message"
  exit 1
}

foreach name {HOLD_MODE HOLD_CORNER HOLD_DEF HOLD_SPEF HOLD_SDC HOLD_LEFS HOLD_LIBS HOLD_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "cannot run: $name is not set"
  }
}
foreach file [concat $::env(HOLD_DEF) $::env(HOLD_SPEF) $::env(HOLD_SDC) $::env(HOLD_LEFS) $::env(HOLD_LIBS)] {
  if {![file isfile $file]} {
    fail "cannot run: $file is missing"
  }
}

set_thread_count [expr {[info exists ::env(HOLD_THREADS)] ? $::env(HOLD_THREADS) : 4}]

# =============================================================================
# Routed block at one corner
# =============================================================================

foreach lef $::env(HOLD_LEFS) {
  read_lef $lef
}
foreach lib $::env(HOLD_LIBS) {
  read_liberty $lib
}
read_def $::env(HOLD_DEF)
read_spef $::env(HOLD_SPEF)

set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)

# =============================================================================
# Worst hold of each clock between registers
# =============================================================================

# Port paths are left out: they are the top's, through the port budgets.
set registers [all_registers]
set rows {}
foreach end [find_timing_paths -path_delay min -from $registers -to $registers -group_path_count 1 -sort_by_slack] {
  set slack [get_property $end slack]
  if {![string is double -strict $slack]} {
    fail "cannot run: slack '$slack' is no number"
  }
  set clock [get_name [get_property $end endpoint_clock]]
  set from [get_full_name [get_property $end startpoint]]
  set to [get_full_name [get_property $end endpoint]]
  lappend rows [format "%-6s %-6s %-9s %+8.2f  %s -> %s" $::env(HOLD_MODE) $::env(HOLD_CORNER) $clock $slack $from $to]
}
if {![llength $rows]} {
  fail "cannot run: no hold check between registers in $::env(HOLD_MODE)"
}

set handle [open $::env(HOLD_REPORT) w]
puts $handle "internal_hold: worst hold between registers in $::env(HOLD_MODE) at $::env(HOLD_CORNER), $::env(HOLD_SDC)"
puts $handle "clocks: [join [lmap clock [all_clocks] { format "%s %.2f" [get_name $clock] [get_property $clock period] }] {, }] ps"
puts $handle [join $rows \n]
close $handle
puts "$check $::env(HOLD_MODE) $::env(HOLD_CORNER): worst [lindex [lindex $rows 0] 3] ps on [lindex [lindex $rows 0] 2]"
