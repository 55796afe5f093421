# -----------------------------------------------------------------------------
# check_miss_file_cycle.tcl : one-cycle timing of the miss-file decision
# -----------------------------------------------------------------------------

set check      miss_file_cycle
set clock_name clk_core

proc fail {message} {
  global check
  puts "$check FAIL $message"
  exit 1
}

foreach name {CHECK_DEF CHECK_SPEF CHECK_SDC CHECK_LEFS CHECK_LIBS CHECK_REPORT} {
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
# Design at SS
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

# Path exceptions are held back while the constraints are read. The paths
# are timed first without any and then with them all, and any difference at
# an endpoint means that an exception reaches a miss-file path.
set held_exceptions {}
foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay} {
  rename ::sta::$command ::sta::held_$command
  proc ::sta::$command {args} "lappend ::held_exceptions \[list $command \$args\]"
  if {[llength [info commands ::$command]]} {
    rename ::$command {}
  }
  proc ::$command {args} "lappend ::held_exceptions \[list $command \$args\]"
}

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)

set clock [get_clocks -quiet $clock_name]
if {[llength $clock] != 1} {
  fail "cannot run: no clock $clock_name in the constraints"
}
if {![get_property $clock is_propagated]} {
  fail "cannot run: $clock_name is not propagated"
}
set period [get_property $clock period]

# =============================================================================
# Start and end points
# =============================================================================

set core_registers [dict create]
foreach cell [all_registers -cells -clock $clock_name] {
  dict set core_registers [get_full_name $cell] 1
}

set operation_registers [get_cells -quiet u_pipe_arb.op_*]
set tag_macros          [get_cells -quiet u_lookup.u_tag_bank*.u_macro]
set tag_read_data       [get_pins -quiet -of_objects $tag_macros -filter "direction == output"]
set flop_inputs         [get_pins -quiet u_miss_file.*/D]
set gate_enables        [get_pins -quiet u_miss_file.*/ENA]

foreach {name objects} [list "cycle-1 operation registers" $operation_registers \
                             "tag macros" $tag_macros "tag read data pins" $tag_read_data \
                             "miss-file register inputs" $flop_inputs] {
  if {[llength $objects] == 0} {
    fail "cannot run: no $name found"
  }
}
foreach cell [concat $operation_registers $tag_macros] {
  if {![dict exists $core_registers [get_full_name $cell]]} {
    fail "[get_full_name $cell] is not clocked by $clock_name"
  }
}

set endpoints [concat $flop_inputs $gate_enables]
set sources [dict create \
  operation_registers [list -from $operation_registers] \
  tag_read_data       [list -from $tag_macros -through $tag_read_data]]

# Worst setup path to each endpoint from one source, as a dictionary of
# endpoint name to slack in ps, capture clock, check, whether a path delay
# holds it, and the endpoint pin.
proc worst_paths {from_arguments endpoints} {
  set result [dict create]
  set path_ends [find_timing_paths {*}$from_arguments -to $endpoints -path_delay max \
                   -group_path_count 1000000 -endpoint_path_count 1]
  foreach path_end $path_ends {
    set clock [$path_end target_clk]
    dict set result [get_full_name [$path_end pin]] [list \
      [sta::time_sta_ui [$path_end slack]] \
      [expr {$clock eq "NULL" ? "none" : [get_name $clock]}] \
      [$path_end check_role] \
      [$path_end is_path_delay] \
      [$path_end pin]]
  }
  return $result
}

# =============================================================================
# Timing without exceptions
# =============================================================================

set plain [dict create]
dict for {source arguments} $sources {
  dict set plain $source [worst_paths $arguments $endpoints]
}

# =============================================================================
# Timing with the exceptions of the constraints
# =============================================================================

foreach call $held_exceptions {
  lassign $call command arguments
  ::sta::held_$command {*}$arguments
}
set constrained [dict create]
dict for {source arguments} $sources {
  dict set constrained $source [worst_paths $arguments $endpoints]
}

# =============================================================================
# Judgement
# =============================================================================

set faults {}
set worst_slack ""
set worst_endpoint ""
set summary {}
dict for {source arguments} $sources {
  set paths_plain [dict get $plain $source]
  set paths_constrained [dict get $constrained $source]
  if {[dict size $paths_plain] == 0} {
    lappend faults "no path from $source into the miss file"
    continue
  }

  set source_worst ""
  set source_gates 0
  dict for {endpoint values} $paths_plain {
    lassign $values slack capture role path_delay pin
    if {[string match */ENA $endpoint]} {
      incr source_gates
    }
    if {$capture ne $clock_name || $role ne "setup" || $path_delay} {
      lappend faults "$endpoint is no $clock_name setup check ($capture $role)"
    }
    if {![dict exists $paths_constrained $endpoint]} {
      lappend faults "$endpoint loses its path from $source to an exception"
      continue
    }
    lassign [dict get $paths_constrained $endpoint] held_slack held_capture held_role held_path_delay
    if {$held_path_delay || abs($held_slack - $slack) > 0.01} {
      lappend faults [format "%s from %s is changed by an exception (slack %.1f ps, %.1f ps without)" \
                        $endpoint $source $held_slack $slack]
    }
    if {$source_worst eq "" || $slack < $source_worst} {
      set source_worst $slack
      set source_endpoint $endpoint
      set source_pin $pin
    }
  }
  lappend summary [format "%-20s %6d endpoints (%d clock-gate enables)  worst slack %8.1f ps at %s" \
                     $source [dict size $paths_plain] $source_gates $source_worst $source_endpoint]
  if {$worst_slack eq "" || $source_worst < $worst_slack} {
    set worst_slack $source_worst
    set worst_endpoint $source_endpoint
    set worst_source $source
    set worst_pin $source_pin
  }
}
if {$worst_slack ne "" && $worst_slack < 0} {
  lappend faults [format "negative setup slack %.1f ps at %s" $worst_slack $worst_endpoint]
}

# =============================================================================
# Report
# =============================================================================

set report [open $::env(CHECK_REPORT) w]
puts $report "$check: paths into u_miss_file.* at SS, single-cycle $clock_name ([format %.2f $period] ps)"
puts $report "design       $::env(CHECK_DEF)"
puts $report "parasitics   $::env(CHECK_SPEF)"
puts $report "constraints  $::env(CHECK_SDC)"
puts $report "clocks       [join [lmap clock [all_clocks] { format "%s %.2f" [get_name $clock] [get_property $clock period] }] {, }] ps"
puts $report ""
foreach line $summary {
  puts $report $line
}
puts $report ""
puts $report "Path exceptions read from the constraints: [llength $held_exceptions]"
foreach call $held_exceptions {
  lassign $call command arguments
  puts $report "  $command [llength $arguments] arguments"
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
if {$worst_endpoint ne ""} {
  report_checks {*}[dict get $sources $worst_source] -to $worst_pin \
    -path_delay max -format full_clock_expanded -digits 1 >> $::env(CHECK_REPORT)
}

if {[llength $faults] > 0} {
  puts "$check FAIL [lindex $faults 0] ([llength $faults] faults, worst slack [format %.1f $worst_slack] ps)"
  exit 1
}
set reached [dict create]
dict for {source paths} $plain {
  set reached [dict merge $reached $paths]
}
puts [format "%s PASS worst slack %.1f ps at SS over %d endpoints, single-cycle, no exception" \
        $check $worst_slack [dict size $reached]]
