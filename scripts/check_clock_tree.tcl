# -----------------------------------------------------------------------------
# check_clock_tree.tcl : clk_core insertion delay, skew and scheduled offsets
# -----------------------------------------------------------------------------

set clock_name          clk_core
set insertion_limit_ps  350.0
set skew_limit_ps       80.0
set offset_tolerance_ps 15.0
set corners             {SS FF}

set step  [expr {[info exists ::env(CLOCK_TREE_STEP)] ? $::env(CLOCK_TREE_STEP) : ""}]
set check [expr {[info exists ::env(CHECK_NAME)] ? $::env(CHECK_NAME) : "clock_tree"}]

proc fail {message} {
  global check
  puts "$check FAIL $message"
  exit 1
}

proc require_env {names} {
  foreach name $names {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      fail "cannot run: $name is not set"
    }
  }
}

proc require_files {files} {
  foreach file $files {
    if {![file isfile $file]} {
      fail "cannot run: $file is missing"
    }
  }
}

# Schedule as a list of {group pattern offset reason}, in file order.
proc read_schedule {path} {
  set schedule {}
  set handle [open $path]
  set number 0
  foreach line [split [read $handle] \n] {
    incr number
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 4 || ![string is double -strict [lindex $fields 2]]} {
      close $handle
      fail "cannot run: unparsed line $number of $path"
    }
    lappend schedule $fields
  }
  close $handle
  if {[llength $schedule] == 0} {
    fail "cannot run: no group in $path"
  }
  return $schedule
}

# =============================================================================
# Arrivals at one corner
# =============================================================================

proc measure_arrivals {} {
  global clock_name
  require_env {CHECK_CORNER CHECK_DEF CHECK_SPEF CHECK_SDC CHECK_LEFS CHECK_LIBS CHECK_SCHEDULE CHECK_ARRIVALS}
  require_files [concat $::env(CHECK_DEF) $::env(CHECK_SPEF) $::env(CHECK_SDC) $::env(CHECK_LEFS) \
                   $::env(CHECK_LIBS) $::env(CHECK_SCHEDULE)]
  set schedule [read_schedule $::env(CHECK_SCHEDULE)]
  set_thread_count [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 4}]

  # design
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

  set clock [get_clocks -quiet $clock_name]
  if {[llength $clock] != 1} {
    fail "cannot run: no clock $clock_name in the constraints"
  }
  if {![get_property $clock is_propagated]} {
    fail "cannot run: $clock_name is not propagated"
  }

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

  # sinks
  set sinks [dict create]
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      continue
    }
    set kind [expr {[[[sta::sta_to_db_inst $cell] getMaster] isBlock] ? "macro" : "register"}]
    dict set sinks [get_full_name $pin] [list $pin $kind "-"]
  }
  if {[dict size $sinks] == 0} {
    fail "cannot run: no register clock pin on $clock_name"
  }

  # scheduled groups, by the flat netlist's pin names
  foreach entry $schedule {
    lassign $entry group pattern
    set members 0
    foreach pin [get_pins -quiet $pattern] {
      set name [get_full_name $pin]
      if {![dict exists $sinks $name]} {
        continue
      }
      lassign [dict get $sinks $name] object kind owner
      if {$owner ne "-"} {
        fail "cannot run: $name is in groups $owner and $group"
      }
      dict set sinks $name [list $object $kind $group]
      incr members
    }
    if {$members == 0} {
      fail "cannot run: group $group ($pattern) matches no $clock_name sink"
    }
  }

  # arrival of the rising clock edge, late, at each sink
  set handle [open $::env(CHECK_ARRIVALS).new w]
  puts $handle "# corner $::env(CHECK_CORNER)"
  puts $handle "# design $::env(CHECK_DEF)"
  puts $handle "# parasitics $::env(CHECK_SPEF)"
  puts $handle "# clocks [clock_periods]"
  puts $handle "# pin\tgroup\tkind\tarrival_ps"
  dict for {name values} $sinks {
    lassign $values pin kind group
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1.0e6} {
      close $handle
      fail "cannot run: no clock arrival at $name"
    }
    puts $handle [format "%s\t%s\t%s\t%.2f" $name $group $kind $arrival]
  }
  close $handle
  file rename -force $::env(CHECK_ARRIVALS).new $::env(CHECK_ARRIVALS)
  puts "$clock_name arrivals at $::env(CHECK_CORNER): [dict size $sinks] sinks in $::env(CHECK_ARRIVALS)"
}

# =============================================================================
# Judgement on both corners
# =============================================================================

# Arrivals of one corner as a dictionary of group to list of arrivals, with
# "-" for the sinks outside every group, "- register" and "- macro" for
# those by kind, and "all" for every sink.
proc read_arrivals {path corner} {
  if {![file isfile $path]} {
    fail "cannot run: no arrivals for $corner ($path)"
  }
  set handle [open $path]
  set lines [split [read -nonewline $handle] \n]
  close $handle
  if {[lindex $lines 0] ne "# corner $corner"} {
    fail "cannot run: $path does not hold corner $corner"
  }
  set groups [dict create all {} - {}]
  set number 0
  foreach line $lines {
    incr number
    if {[string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 4 || ![string is double -strict [lindex $fields 3]]} {
      fail "cannot run: unparsed line $number of $path"
    }
    lassign $fields pin group kind arrival
    dict lappend groups $group $arrival
    dict lappend groups all $arrival
    if {$group eq "-"} {
      dict lappend groups "- $kind" $arrival
    }
  }
  if {[llength [dict get $groups all]] == 0} {
    fail "cannot run: no sinks in $path"
  }
  return $groups
}

# Clock periods of the constraints as read, as "name period" pairs in ps.
proc clock_periods {} {
  join [lmap clock [all_clocks] { format "%s %.2f" [get_name $clock] [get_property $clock period] }] {, }
}

# Clock periods that the arrivals of one corner were measured at.
proc read_clocks {path} {
  set handle [open $path]
  set lines [split [read -nonewline $handle] \n]
  close $handle
  foreach line $lines {
    if {[string match "# clocks *" $line]} {
      return [string range $line 9 end]
    }
  }
  fail "cannot run: $path does not give its clock periods"
}

proc statistics {values} {
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [lindex $sorted end] [expr {$sum / [llength $values]}] [lindex $sorted 0] [llength $values]]
}

# Text broken into lines of at most width characters.
proc wrap {text width} {
  set lines {}
  set line ""
  foreach word [split $text] {
    if {$line ne "" && [string length "$line $word"] > $width} {
      lappend lines $line
      set line $word
    } elseif {$line eq ""} {
      set line $word
    } else {
      append line " $word"
    }
  }
  lappend lines $line
  return $lines
}

# Grid table of reStructuredText from a header row and data rows, each cell
# a list of lines.
proc grid_table {header rows} {
  set widths {}
  foreach column [lindex $header] {
    lappend widths 0
  }
  foreach row [concat [list $header] $rows] {
    set index 0
    foreach cell $row {
      foreach line $cell {
        if {[string length $line] > [lindex $widths $index]} {
          lset widths $index [string length $line]
        }
      }
      incr index
    }
  }
  set rule "+"
  set header_rule "+"
  foreach width $widths {
    append rule [string repeat - [expr {$width + 2}]] "+"
    append header_rule [string repeat = [expr {$width + 2}]] "+"
  }
  set text [list $rule]
  foreach row [concat [list $header] $rows] {
    set height 1
    foreach cell $row {
      set height [expr {max($height, [llength $cell])}]
    }
    for {set line_index 0} {$line_index < $height} {incr line_index} {
      set line "|"
      foreach cell $row width $widths {
        append line " " [format "%-*s" $width [lindex $cell $line_index]] " |"
      }
      lappend text $line
    }
    lappend text [expr {$row eq $header ? $header_rule : $rule}]
  }
  return [join $text \n]
}

proc write_schedule_document {path schedule groups_by_corner reference_by_corner} {
  set rows {}
  foreach entry $schedule {
    lassign $entry group pattern offset reason
    set row [list [list $group] [list $pattern] [list [format %.0f $offset]]]
    foreach corner {SS FF} {
      lassign [dict get $groups_by_corner $corner $group] latest mean earliest count
      set achieved [expr {$mean - [lindex [dict get $reference_by_corner $corner] 1]}]
      lappend row [list [format %.1f $achieved]]
    }
    foreach corner {SS FF} {
      lassign [dict get $groups_by_corner $corner $group] latest mean earliest count
      lappend row [list [format %.1f [expr {$latest - $earliest}]]]
    }
    lappend row [list $count]
    lappend row [wrap $reason 44]
    lappend rows $row
  }
  set header [list Group Pins {"Planned" "(ps)"} {"SS" "(ps)"} {"FF" "(ps)"} \
                {"Spread SS" "(ps)"} {"Spread FF" "(ps)"} Sinks Reason]

  set reference_rows {}
  foreach corner {SS FF} {
    lassign [dict get $reference_by_corner $corner] latest mean earliest count
    lappend reference_rows [list [list $corner] [list $count] [list [format %.1f $mean]] \
                              [list [format %.1f $earliest]] [list [format %.1f $latest]] \
                              [list [format %.1f [expr {$latest - $earliest}]]]]
  }
  set reference_header [list Corner Sinks {"Mean" "(ps)"} {"Earliest" "(ps)"} {"Latest" "(ps)"} {"Skew" "(ps)"}]

  set handle [open $path w]
  puts $handle ".. Generated by scripts/check_clock_tree.tcl (make skew-offsets) from the"
  puts $handle "   routed design with extracted parasitics. Do not edit. The plan is in"
  puts $handle "   flow/skew_schedule.tsv."
  puts $handle ""
  puts $handle "============="
  puts $handle "Skew schedule"
  puts $handle "============="
  puts $handle ""
  puts $handle "1. Scheduled groups"
  puts $handle "==================="
  puts $handle ""
  puts $handle "The clk_core tree is balanced to one insertion delay, except at the groups"
  puts $handle "below, whose clock pins are planned early or late by the given offset. A"
  puts $handle "group's achieved offset is the mean clock arrival at its pins minus the mean"
  puts $handle "arrival at the clk_core sinks outside every group. Clock gates are not part"
  puts $handle "of a group. The offset must be within $::offset_tolerance_ps ps of the plan at SS, and"
  puts $handle "the spread is the latest minus the earliest arrival within the group."
  puts $handle ""
  puts $handle "The following table lists each group with its planned and achieved offsets."
  puts $handle ""
  puts $handle [grid_table $header $rows]
  puts $handle ""
  puts $handle "2. Unscheduled sinks"
  puts $handle "===================="
  puts $handle ""
  puts $handle "The following table gives the clock arrival at the clk_core register and"
  puts $handle "macro clock pins outside every group, from which the offsets are measured."
  puts $handle ""
  puts $handle [grid_table $reference_header $reference_rows]
  close $handle
}

proc judge {} {
  global check corners insertion_limit_ps skew_limit_ps offset_tolerance_ps
  if {[lsearch -exact {clock_insertion clock_skew skew_offsets} $check] < 0} {
    fail "cannot run: CHECK_NAME must be clock_insertion, clock_skew or skew_offsets"
  }
  require_env {CHECK_ARRIVALS_SS CHECK_ARRIVALS_FF CHECK_SCHEDULE CHECK_REPORT}
  require_files [list $::env(CHECK_SCHEDULE)]
  set schedule [read_schedule $::env(CHECK_SCHEDULE)]

  set all_by_corner [dict create]
  set reference_by_corner [dict create]
  set kinds_by_corner [dict create]
  set groups_by_corner [dict create]
  foreach corner $corners {
    set groups [read_arrivals $::env(CHECK_ARRIVALS_$corner) $corner]
    if {[llength [dict get $groups -]] == 0} {
      fail "cannot run: no sink outside the scheduled groups at $corner"
    }
    dict set all_by_corner $corner [statistics [dict get $groups all]]
    dict set reference_by_corner $corner [statistics [dict get $groups -]]
    foreach kind {register macro} {
      if {[dict exists $groups "- $kind"]} {
        dict set kinds_by_corner $corner $kind [statistics [dict get $groups "- $kind"]]
      }
    }
    foreach entry $schedule {
      set group [lindex $entry 0]
      if {![dict exists $groups $group]} {
        fail "cannot run: group $group has no sinks in the arrivals at $corner"
      }
      dict set groups_by_corner $corner $group [statistics [dict get $groups $group]]
    }
  }

  # Both corners must come from the same constraints.
  set clocks [read_clocks $::env(CHECK_ARRIVALS_SS)]
  if {[read_clocks $::env(CHECK_ARRIVALS_FF)] ne $clocks} {
    fail "cannot run: the arrivals at SS and FF were measured at different clock periods"
  }

  set report [open $::env(CHECK_REPORT) w]
  set faults {}
  switch $check {
    clock_insertion {
      puts $report "clock_insertion: clk_core insertion delay at every register and macro clock pin"
      puts $report "clocks: $clocks ps"
      puts $report ""
      puts $report [format "%-6s %8s %10s %10s %10s" corner sinks "max (ps)" "mean (ps)" "min (ps)"]
      set figures {}
      foreach corner $corners {
        lassign [dict get $all_by_corner $corner] latest mean earliest count
        puts $report [format "%-6s %8d %10.1f %10.1f %10.1f" $corner $count $latest $mean $earliest]
        lappend figures [format "%.1f ps at %s" $latest $corner]
        if {$latest > $insertion_limit_ps} {
          lappend faults $corner
        }
      }
      set figure "max [join $figures {, }] (limit $insertion_limit_ps ps)"
    }
    clock_skew {
      puts $report "clock_skew: clk_core skew at the sinks outside the scheduled groups"
      puts $report "clocks: $clocks ps"
      puts $report ""
      puts $report [format "%-6s %8s %10s %10s %10s" corner sinks "skew (ps)" "early (ps)" "late (ps)"]
      set figures {}
      foreach corner $corners {
        lassign [dict get $reference_by_corner $corner] latest mean earliest count
        set skew [expr {$latest - $earliest}]
        puts $report [format "%-6s %8d %10.1f %10.1f %10.1f" $corner $count $skew $earliest $latest]
        lappend figures [format "%.1f ps at %s" $skew $corner]
        if {$skew > $skew_limit_ps} {
          lappend faults $corner
        }
      }
      puts $report ""
      puts $report "By kind of sink:"
      dict for {corner kinds} $kinds_by_corner {
        dict for {kind values} $kinds {
          lassign $values latest mean earliest count
          puts $report [format "%-6s %-8s %8d %10.1f %10.1f %10.1f" \
                          $corner $kind $count [expr {$latest - $earliest}] $earliest $latest]
        }
      }
      set figure "skew [join $figures {, }] (limit $skew_limit_ps ps)"
    }
    skew_offsets {
      require_env {CHECK_DOC}
      puts $report "skew_offsets: achieved offset of each scheduled group against its plan"
      puts $report "clocks: $clocks ps"
      puts $report ""
      puts $report [format "%-20s %8s %12s %12s %12s" group sinks "plan (ps)" "SS (ps)" "FF (ps)"]
      set figures {}
      foreach entry $schedule {
        lassign $entry group pattern offset
        set achieved {}
        foreach corner $corners {
          set mean [lindex [dict get $groups_by_corner $corner $group] 1]
          lappend achieved [expr {$mean - [lindex [dict get $reference_by_corner $corner] 1]}]
        }
        set count [lindex [dict get $groups_by_corner SS $group] 3]
        puts $report [format "%-20s %8d %12.1f %12.1f %12.1f" $group $count $offset {*}$achieved]
        set error [expr {[lindex $achieved 0] - $offset}]
        lappend figures [format "%s %+.1f ps" $group $error]
        if {abs($error) > $offset_tolerance_ps} {
          lappend faults $group
        }
      }
      write_schedule_document $::env(CHECK_DOC) $schedule $groups_by_corner $reference_by_corner
      set figure "off plan at SS by [join $figures {, }] (limit $offset_tolerance_ps ps)"
    }
  }
  close $report

  if {[llength $faults] > 0} {
    fail "$figure, missed at [join $faults {, }]"
  }
  puts "$check PASS $figure"
}

# =============================================================================
# Step
# =============================================================================

# The arrivals are measured in openroad with one corner loaded per session,
# because generated clocks mix the latencies of corners loaded together. The
# judgement then runs in tclsh on the tables of both corners.

switch $step {
  arrivals {
    measure_arrivals
  }
  judge {
    judge
  }
  default {
    fail "cannot run: CLOCK_TREE_STEP must be arrivals or judge"
  }
}
