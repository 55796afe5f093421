# -----------------------------------------------------------------------------
# block_port_timing.tcl : port slacks of the routed slice at one corner
# -----------------------------------------------------------------------------

set check views_compare

proc fail {message} {
  global check
  puts "$check FAIL $message"
  exit 1
}

foreach name {PORT_CORNER PORT_DEF PORT_SPEF PORT_SDC PORT_LEFS PORT_LIBS PORT_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "cannot run: $name is not set"
  }
}
foreach file [concat $::env(PORT_DEF) $::env(PORT_SPEF) $::env(PORT_SDC) $::env(PORT_LEFS) $::env(PORT_LIBS)] {
  if {![file isfile $file]} {
    fail "cannot run: $file is missing"
  }
}

set_thread_count [expr {[info exists ::env(PORT_THREADS)] ? $::env(PORT_THREADS) : 4}]

# =============================================================================
# Routed block
# =============================================================================

foreach lef $::env(PORT_LEFS) {
  read_lef $lef
}
foreach lib $::env(PORT_LIBS) {
  read_liberty $lib
}
read_def $::env(PORT_DEF)
read_spef $::env(PORT_SPEF)

set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)

# =============================================================================
# Outside clock arrivals
# =============================================================================

# The budgets count from the register that the constraints chose nearest
# the mean arrival of its clock, and the AXI4-Lite budgets from cfg_aclk at
# its pin. The top run places its own registers at these times.
proc arrival_row {name object} {
  set late  [get_property $object arrival_max_rise]
  set early [get_property $object arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    fail "cannot run: no clock arrival at [get_full_name $object] for $name"
  }
  return [format "clock\t%s\t%.3f\t%.3f\t%.3f" $name $late $early [mean_clock_arrival $name]]
}

set rows {}
foreach clock {clk_core clk_host} {
  set chosen [array names ::clock_arrival::chosen $clock,*]
  if {[llength $chosen] != 1} {
    fail "cannot run: the constraints chose [llength $chosen] reference registers for $clock"
  }
  lappend rows [arrival_row $clock $::clock_arrival::chosen([lindex $chosen 0])]
}
# A port has no arrival property, so the generated clock's arrival at the
# pin is read from the arrival report.
with_output_to_variable text {report_arrival -digits 3 [get_ports cfg_aclk]}
if {![regexp {\(cfg_aclk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
  fail "cannot run: no clock arrival at the cfg_aclk pin in '$text'"
}
lappend rows [format "clock\t%s\t%.3f\t%.3f\t%.3f" cfg_aclk $late $early $late]

# The top times its side at the periods of these constraints.
foreach clock {clk_core clk_host cfg_aclk} {
  lappend rows [format "period\t%s\t%.3f" $clock [get_property [get_clocks $clock] period]]
}

# =============================================================================
# Port slacks
# =============================================================================

source [file join [file dirname [info script]] port_slacks.tcl]
set ports [port_slack_rows]
set rows [concat $rows $ports]

set handle [open $::env(PORT_OUT) w]
puts $handle "# routed block at $::env(PORT_CORNER), [file tail $::env(PORT_SDC)]"
puts $handle [join $rows \n]
close $handle
puts "$check block $::env(PORT_CORNER): [llength $ports] ports written to $::env(PORT_OUT)"
