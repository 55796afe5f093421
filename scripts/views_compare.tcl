# -----------------------------------------------------------------------------
# views_compare.tcl : timing model against the routed block at the ports
# -----------------------------------------------------------------------------

set check views_compare

proc fail {message} {
  global check
  puts "$check FAIL $message"
  exit 1
}

foreach name {COMPARE_CORNERS COMPARE_DIR COMPARE_TOLERANCE COMPARE_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "cannot run: $name is not set"
  }
}
set tolerance $::env(COMPARE_TOLERANCE)
if {![string is double -strict $tolerance]} {
  fail "cannot run: tolerance '$tolerance' is no number"
}

# $(read_slacks file): {port {direction setup hold}} of one run; the
# clock periods of the run go to periods(file,clock)
proc read_slacks {file} {
  global periods
  if {![file isfile $file]} {
    fail "cannot run: $file is missing"
  }
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  set found {}
  foreach line $lines {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
      clock {
        continue
      }
      period {
        lassign $fields kind clock period
        if {[llength $fields] != 3 || ![string is double -strict $period]} {
          fail "cannot run: unparsed line '$line' in $file"
        }
        set periods($file,$clock) $period
      }
      port {
        if {[llength $fields] != 5} {
          fail "cannot run: unparsed line '$line' in $file"
        }
        lassign $fields kind name direction setup hold
        if {$direction ni {input output}} {
          fail "cannot run: unparsed direction in '$line' of $file"
        }
        foreach value [list $setup $hold] {
          if {$value ne "INF" && ![string is double -strict $value]} {
            fail "cannot run: unparsed slack in '$line' of $file"
          }
        }
        dict set found $name [list $direction $setup $hold]
      }
      default {
        fail "cannot run: unparsed line '$line' in $file"
      }
    }
  }
  if {![dict size $found]} {
    fail "cannot run: no port in $file"
  }
  return $found
}

# =============================================================================
# Port by port
# =============================================================================

# Each figure is the worst slack of a port group, and the difference is the
# largest one of any port in it, model minus block.
set misses {}
set keys {}
set clocks ""
foreach corner $::env(COMPARE_CORNERS) {
  set block_file [file join $::env(COMPARE_DIR) block_$corner.tsv]
  set model_file [file join $::env(COMPARE_DIR) top_$corner.tsv]
  set block [read_slacks $block_file]
  set model [read_slacks $model_file]

  # Both sides and every corner are timed at the same clocks.
  set corner_clocks {}
  foreach clock {clk_core clk_host cfg_aclk} {
    foreach file [list $block_file $model_file] {
      if {![info exists periods($file,$clock)]} {
        fail "cannot run: no period of $clock in $file"
      }
    }
    if {abs($periods($block_file,$clock) - $periods($model_file,$clock)) > 0.005} {
      fail "$clock at $corner has a period of $periods($model_file,$clock) ps at the top but $periods($block_file,$clock) ps at the block"
    }
    lappend corner_clocks [format "%s %.2f" $clock $periods($block_file,$clock)]
  }
  if {$clocks eq ""} {
    set clocks $corner_clocks
  } elseif {$corner_clocks ne $clocks} {
    fail "cannot run: the corners were timed at different clock periods"
  }
  foreach name [dict keys $model] {
    if {![dict exists $block $name]} {
      fail "$name at $corner is in the model's run but not in the block's"
    }
  }

  dict for {name values} $block {
    if {![dict exists $model $name]} {
      fail "$name at $corner has no figure in the model's run"
    }
    lassign $values direction block_setup block_hold
    lassign [dict get $model $name] model_direction model_setup model_hold
    if {$model_direction ne $direction} {
      fail "$name at $corner is an $direction of the block but an $model_direction of the model"
    }
    set group "[lindex [split $name _] 0]_ ${direction}s"
    foreach check_name {setup hold} model_slack [list $model_setup $model_hold] block_slack [list $block_setup $block_hold] {
      set key [list $group $corner $check_name]
      if {![info exists count($key)]} {
        lappend keys $key
        set count($key) 0
        set worst_model($key) ""
        set worst_block($key) ""
        set difference($key) 0.0
        set port($key) -
      }
      if {$model_slack eq "INF" && $block_slack eq "INF"} {
        continue
      }
      if {$model_slack eq "INF" || $block_slack eq "INF"} {
        lappend misses "$name $check_name at $corner: model $model_slack, block $block_slack"
        continue
      }
      incr count($key)
      if {$worst_model($key) eq "" || $model_slack < $worst_model($key)} {
        set worst_model($key) $model_slack
      }
      if {$worst_block($key) eq "" || $block_slack < $worst_block($key)} {
        set worst_block($key) $block_slack
      }
      set gap [expr {$model_slack - $block_slack}]
      if {abs($gap) > abs($difference($key))} {
        set difference($key) $gap
        set port($key) $name
      }
    }
  }
}

# =============================================================================
# Report
# =============================================================================

set handle [open $::env(COMPARE_REPORT) w]
puts $handle "$check: worst port slack of the timing model at the top against the routed block"
puts $handle "clocks: [join $clocks {, }] ps"
puts $handle "tolerance $tolerance ps on the difference of any port\n"
set format "%-14s %-6s %-6s %6s %11s %11s %11s  %s"
puts $handle [format $format group corner check ports "model (ps)" "block (ps)" "diff (ps)" "port of largest difference"]
set largest 0.0
foreach key [lsort -dictionary $keys] {
  lassign $key group corner check_name
  if {$count($key) == 0} {
    lappend misses "$group $check_name at $corner: no port with a check"
    continue
  }
  puts $handle [format $format $group $corner $check_name $count($key) [format %.1f $worst_model($key)] \
                  [format %.1f $worst_block($key)] [format %+.1f $difference($key)] $port($key)]
  if {abs($difference($key)) > $tolerance} {
    lappend misses [format "%s %s at %s: %+.1f ps at %s" $group $check_name $corner $difference($key) $port($key)]
  }
  if {abs($difference($key)) > abs($largest)} {
    set largest $difference($key)
  }
}
if {[llength $misses]} {
  puts $handle "\nmisses:\n[join $misses \n]"
}
close $handle

if {[llength $misses]} {
  fail "[llength $misses] figures off by more than $tolerance ps or missing, first [lindex $misses 0] (see $::env(COMPARE_REPORT))"
}
puts [format "%s PASS largest difference %+.1f ps, tolerance %s ps" $check $largest $tolerance]
