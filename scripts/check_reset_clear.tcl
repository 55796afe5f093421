# -----------------------------------------------------------------------------
# check_reset_clear.tcl : reset pins through synchronizer clears to their ends
# -----------------------------------------------------------------------------

set check reset_clear

proc fail {message} {
  global check
  puts "$check FAIL $message"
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
set corner $::env(CHECK_CORNER)

set_thread_count [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 4}]

# =============================================================================
# Design at one corner
# =============================================================================

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)
read_spef $::env(CHECK_SPEF)

# Every loaded net must carry extracted parasitics, or its delay would be
# a guess. The drivers left without are those of unloaded nets.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  if {[string first / $name] < 0} {
    set driver [get_ports -quiet $name]
    set term [expr {$driver eq "" ? "NULL" : [sta::sta_to_db_port $driver]}]
  } else {
    set driver [get_pins -quiet $name]
    set term [expr {$driver eq "" ? "NULL" : [sta::sta_to_db_pin $driver]}]
  }
  if {$term eq "NULL"} {
    fail "cannot run: unannotated driver $name not found in the design"
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    incr loads [expr {[$iterm getIoType] eq "INPUT"}]
  }
  foreach bterm [$net getBTerms] {
    incr loads [expr {[$bterm getIoType] eq "OUTPUT"}]
  }
  if {$loads > 0} {
    fail "cannot run: $name drives net [$net getName] without parasitics in $::env(CHECK_SPEF)"
  }
}

# The timer skips the clear and preset arcs of registers unless told to.
# The variable sta_preset_clr_arcs_enabled is not traced in this build and
# leaves them off, so the switch is set by its command and read back.
sta::set_preset_clr_arcs_enabled 1
if {![sta::preset_clr_arcs_enabled]} {
  fail "cannot run: the timer did not enable clear and preset arcs"
}

# Functional mode as signed off, with the test pins held by case analysis,
# so that no reset reaches an output through a scan bypass.
unset -nocomplain ::env(RMC_TEST_PINS_FREE)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)

# =============================================================================
# Clear pins and output budgets
# =============================================================================

# set after the constraints, whose own variables share this scope
set reset_names     {rst_core_n rst_host_n rst_cfg_n}
set uncertainty_pct 3.0

set async_pins [all_registers -async_pins]
if {[llength $async_pins] == 0} {
  fail "cannot run: no register with a clear or preset pin"
}
set outputs [get_ports -filter "direction == output"]

# Output budget and clock of a port, from its clocked path. A port without
# one has no bound.
proc output_budget {port} {
  set path_ends [find_timing_paths -to $port -path_delay max -group_path_count 1 -endpoint_path_count 1]
  foreach path_end $path_ends {
    if {![$path_end is_output_delay]} {
      continue
    }
    set clock [$path_end target_clk]
    if {$clock eq "NULL"} {
      continue
    }
    set budget [sta::time_sta_ui [$path_end margin]]
    set period [get_property $clock period]
    if {![string is double -strict $budget] || ![string is double -strict $period] || $period <= 0} {
      fail "cannot run: unparsed output budget or period at [get_full_name $port]"
    }
    return [list [get_name $clock] $period $budget]
  }
  return {}
}

# =============================================================================
# Paths through the clears
# =============================================================================

set faults {}
set rows {}
set cleared_cells {}
set cleared_by_pin {}
set worst_margin ""
set path_count 0
set pin_counts {}

foreach pin_name $reset_names {
  set pin [get_ports -quiet $pin_name]
  if {[llength $pin] != 1} {
    fail "cannot run: no input port $pin_name"
  }

  # registers that the pin clears or presets
  set cleared {}
  set cleared_objects {}
  set recovery_ends [find_timing_paths -from $pin -to $async_pins -path_delay max \
                       -group_path_count 1000 -endpoint_path_count 1 -unconstrained]
  foreach path_end $recovery_ends {
    set cell [get_cells -of_objects [$path_end pin]]
    if {[lsearch -exact $cleared [get_full_name $cell]] < 0} {
      lappend cleared [get_full_name $cell]
      lappend cleared_objects $cell
    }
  }
  if {[llength $cleared] == 0} {
    lappend faults "$pin_name reaches no clear or preset pin"
    continue
  }
  lappend cleared_cells $pin_name $cleared
  dict set cleared_by_pin $pin_name [lmap name $cleared cell $cleared_objects {list $name $cell}]

  # outputs that those registers drive through logic, on their clocked arcs
  set expected {}
  set clocked_ends [find_timing_paths -from $cleared_objects -to $outputs -path_delay max \
                      -group_path_count 100000 -endpoint_path_count 1 -unconstrained]
  foreach path_end $clocked_ends {
    lappend expected [get_full_name [$path_end pin]]
  }

  # outputs reached from the pin through a clear or preset arc
  set reached [dict create]
  set clear_ends [find_timing_paths -from $pin -through $async_pins -to $outputs -path_delay max \
                    -group_path_count 100000 -endpoint_path_count 1 -unconstrained]
  foreach path_end $clear_ends {
    set port [$path_end pin]
    set port_name [get_full_name $port]
    set delay [sta::time_sta_ui [$path_end data_arrival_time]]
    if {![string is double -strict $delay] || abs($delay) > 1.0e6} {
      fail "cannot run: unparsed delay from $pin_name to $port_name"
    }
    dict set reached $port_name [list $port $delay]
  }
  if {[dict size $reached] == 0} {
    lappend faults "$pin_name reaches no output port through a clear pin"
  }
  foreach port_name $expected {
    if {![dict exists $reached $port_name]} {
      lappend faults "$port_name follows the registers cleared by $pin_name but has no path through their clear"
    }
  }
  lappend pin_counts $pin_name [dict size $reached]

  dict for {port_name values} $reached {
    lassign $values port delay
    incr path_count
    set budget [output_budget $port]
    if {[llength $budget] == 0} {
      lappend faults "$port_name from $pin_name has no output budget, so no bound"
      lappend rows [list $pin_name $port_name - - - - $delay -]
      continue
    }
    lassign $budget clock period output_delay

    # The top samples an output low from the first edge of its clock that
    # comes a whole period after the pin falls, so the path has that period
    # less the port budget and the 3% setup uncertainty of every clock.
    set bound [expr {$period * (1.0 - $uncertainty_pct / 100.0) - $output_delay}]
    set margin [expr {$bound - $delay}]
    lappend rows [list $pin_name $port_name $clock $period $output_delay $bound $delay $margin]
    if {$margin < 0} {
      lappend faults [format "%s from %s takes %.1f ps, over its bound of %.1f ps" \
                        $port_name $pin_name $delay $bound]
    }
    if {$worst_margin eq "" || $margin < $worst_margin} {
      set worst_margin $margin
      set worst_row [lindex $rows end]
      set worst_port $port
      set worst_pin $pin
    }
  }
}

# =============================================================================
# Divider hold
# =============================================================================

# The divider hold synchronizer is the one that rst_core_n and rst_cfg_n both
# clear, and its path ends at a register instead of an output. clk_cfg must
# stop from the second clk_core edge after the later pin falls, so each path
# from either pin through that clear has one period of the register's clock
# less the setup uncertainty and the register's setup time.
set hold_names {rst_core_n rst_cfg_n}
set hold_rows {}
set hold_worst ""

set hold_cells {}
set hold_objects {}
if {[dict exists $cleared_by_pin rst_core_n] && [dict exists $cleared_by_pin rst_cfg_n]} {
  set cfg_cleared [lmap entry [dict get $cleared_by_pin rst_cfg_n] {lindex $entry 0}]
  foreach entry [dict get $cleared_by_pin rst_core_n] {
    lassign $entry name cell
    if {[lsearch -exact $cfg_cleared $name] >= 0} {
      lappend hold_cells $name
      lappend hold_objects $cell
    }
  }
}

set hold_clears {}
foreach pin $async_pins {
  if {[lsearch -exact $hold_cells [get_full_name [get_cells -of_objects $pin]]] >= 0} {
    lappend hold_clears $pin
  }
}

# registers and outputs that the synchronizer drives, itself aside
set hold_ends {}
set hold_end_names {}
if {[llength $hold_objects] > 0} {
  set fed_ends [find_timing_paths -from $hold_objects -path_delay max \
                  -group_path_count 1000 -endpoint_path_count 1 -unconstrained]
  foreach path_end $fed_ends {
    set end_pin [$path_end pin]
    set end_name [get_full_name $end_pin]
    if {[string first / $end_name] < 0} {
      lappend faults "output $end_name follows the divider hold, which has no bound for an output"
      continue
    }
    set end_cell [get_full_name [get_cells -of_objects $end_pin]]
    if {[lsearch -exact $hold_cells $end_cell] < 0 && [lsearch -exact $hold_end_names $end_name] < 0} {
      lappend hold_ends $end_pin
      lappend hold_end_names $end_name
    }
  }
}
if {[llength $hold_cells] == 0} {
  lappend faults "no register is cleared by both rst_core_n and rst_cfg_n, so the divider hold is not found"
} elseif {[llength $hold_clears] == 0} {
  lappend faults "the divider hold synchronizer has no clear pin"
} elseif {[llength $hold_ends] == 0} {
  lappend faults "the divider hold synchronizer drives no register"
}

foreach end_pin $hold_ends {
  set end_name [get_full_name $end_pin]

  # clock and setup time of the register's own check
  set clock ""
  foreach path_end [find_timing_paths -to $end_pin -path_delay max -group_path_count 1 -endpoint_path_count 1] {
    if {[$path_end is_check] && [$path_end check_role] eq "setup" && [$path_end target_clk] ne "NULL"} {
      set clock [$path_end target_clk]
      set setup [sta::time_sta_ui [$path_end margin]]
      break
    }
  }
  if {$clock eq ""} {
    lappend faults "$end_name follows the divider hold but has no setup check, so no bound"
    continue
  }
  set period [get_property $clock period]
  if {![string is double -strict $setup] || ![string is double -strict $period] || $period <= 0} {
    fail "cannot run: unparsed setup time or period at $end_name"
  }
  set bound [expr {$period * (1.0 - $uncertainty_pct / 100.0) - $setup}]

  foreach pin_name $hold_names {
    set pin [get_ports $pin_name]
    set delay ""
    foreach path_end [find_timing_paths -from $pin -through $hold_clears -to $end_pin -path_delay max \
                        -group_path_count 1 -endpoint_path_count 1 -unconstrained] {
      set arrival [sta::time_sta_ui [$path_end data_arrival_time]]
      if {![string is double -strict $arrival] || abs($arrival) > 1.0e6} {
        fail "cannot run: unparsed delay from $pin_name to $end_name"
      }
      if {$delay eq "" || $arrival > $delay} {
        set delay $arrival
      }
    }
    if {$delay eq ""} {
      lappend faults "$end_name follows the divider hold but has no path from $pin_name through its clear"
      continue
    }
    set margin [expr {$bound - $delay}]
    lappend hold_rows [list $pin_name $end_name [get_name $clock] $period $setup $bound $delay $margin]
    if {$margin < 0} {
      lappend faults [format "%s from %s through the divider hold takes %.1f ps, over its bound of %.1f ps" \
                        $end_name $pin_name $delay $bound]
    }
    if {$hold_worst eq "" || $margin < [lindex $hold_worst 7]} {
      set hold_worst [lindex $hold_rows end]
      set hold_worst_pin $pin
      set hold_worst_end $end_pin
    }
  }
}

# =============================================================================
# Report
# =============================================================================

set report [open $::env(CHECK_REPORT) w]
puts $report "$check: reset pins to output ports and the divider hold through the register clears, at $corner"
puts $report "design       $::env(CHECK_DEF)"
puts $report "parasitics   $::env(CHECK_SPEF)"
puts $report "constraints  $::env(CHECK_SDC)"
puts $report "clocks       [join [lmap clock [all_clocks] { format "%s %.2f" [get_name $clock] [get_property $clock period] }] {, }] ps"
puts $report "bound        period x (1 - $uncertainty_pct%) - output budget, of the port's clock"
puts $report "             period x (1 - $uncertainty_pct%) - setup time, of the register's clock, for the divider hold"
puts $report ""
foreach {pin_name cells} $cleared_cells {
  puts $report "$pin_name clears [join $cells {, }]"
}
puts $report ""
puts $report [format "%-11s %-20s %-9s %9s %9s %9s %9s %9s" \
                "Reset pin" "Output" "Clock" "Period" "Budget" "Bound" "Delay" "Margin"]
foreach row [lsort -index 7 -real [lsearch -all -inline -not -index 7 $rows -]] {
  lassign $row pin_name port_name clock period output_delay bound delay margin
  puts $report [format "%-11s %-20s %-9s %9.1f %9.1f %9.1f %9.1f %9.1f" \
                  $pin_name $port_name $clock $period $output_delay $bound $delay $margin]
}
foreach row [lsearch -all -inline -index 7 $rows -] {
  lassign $row pin_name port_name
  puts $report [format "%-11s %-20s %-9s %9s %9s %9s %9.1f %9s" $pin_name $port_name - - - - [lindex $row 6] -]
}
puts $report ""
puts $report "divider hold [join $hold_cells {, }]"
puts $report ""
puts $report [format "%-11s %-26s %-9s %9s %9s %9s %9s %9s" \
                "Reset pin" "Register" "Clock" "Period" "Setup" "Bound" "Delay" "Margin"]
foreach row [lsort -index 7 -real $hold_rows] {
  lassign $row pin_name end_name clock period setup bound delay margin
  puts $report [format "%-11s %-26s %-9s %9.1f %9.1f %9.1f %9.1f %9.1f" \
                  $pin_name $end_name $clock $period $setup $bound $delay $margin]
}
puts $report ""
puts $report "Faults: [llength $faults]"
foreach fault [lrange $faults 0 49] {
  puts $report "  $fault"
}
if {[llength $faults] > 50} {
  puts $report "  and [expr {[llength $faults] - 50}] more"
}
close $report
if {$worst_margin ne ""} {
  report_checks -from $worst_pin -through $async_pins -to $worst_port -path_delay max \
    -unconstrained -format full -digits 1 -fields {cap slew fanout} >> $::env(CHECK_REPORT)
}
if {$hold_worst ne ""} {
  report_checks -from $hold_worst_pin -through $hold_clears -to $hold_worst_end -path_delay max \
    -unconstrained -format full -digits 1 -fields {cap slew fanout} >> $::env(CHECK_REPORT)
}

set counts {}
foreach {pin_name count} $pin_counts {
  lappend counts "$pin_name $count"
}
if {[llength $faults] > 0} {
  foreach fault $faults {
    puts "$check FAIL at $corner: $fault"
  }
  puts "$check FAIL at $corner: [llength $faults] faults"
  exit 1
}
lassign $worst_row pin_name port_name clock period output_delay bound delay margin
lassign $hold_worst hold_pin hold_end hold_clock hold_period hold_setup hold_bound hold_delay hold_margin
puts [format "%s PASS at %s: %d outputs (%s), worst margin %.1f ps, %s from %s in %.1f of %.1f ps;\
 divider hold %d paths, worst margin %.1f ps, %s from %s in %.1f of %.1f ps" \
        $check $corner $path_count [join $counts {, }] $margin $port_name $pin_name $delay $bound \
        [llength $hold_rows] $hold_margin $hold_end $hold_pin $hold_delay $hold_bound]
