# -----------------------------------------------------------------------------
# check_cells.tcl : hold buffer area and SLVT share of the layout
# -----------------------------------------------------------------------------

set hold_area_limit_pct 8.0
set slvt_count_limit_pct 25.0

# Hold repair names each buffer it inserts hold<number> and marks it with
# source TIMING in the database. No other step of the flow uses that name.
set hold_name_rule {^hold[0-9]+$}
set slvt_name_rule {_SL$}

# Spare cells carry no function until a metal change uses them, so they are
# counted apart from the logic, by the name that the flow gives them.
set spare_name_rule {^spare_}

set check [expr {[info exists ::env(CHECK_NAME)] ? $::env(CHECK_NAME) : "cells"}]

proc fail {message} {
  global check
  puts "$check FAIL $message"
  exit 1
}

if {[lsearch -exact {hold_buffer_area slvt_share} $check] < 0} {
  fail "cannot run: CHECK_NAME must be hold_buffer_area or slvt_share"
}
foreach name {CHECK_DEF CHECK_LEFS CHECK_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "cannot run: $name is not set"
  }
}
foreach file [concat $::env(CHECK_DEF) $::env(CHECK_LEFS)] {
  if {![file isfile $file]} {
    fail "cannot run: $file is missing"
  }
}
set hold_repair_ran [expr {[info exists ::env(HOLD_REPAIR)] && $::env(HOLD_REPAIR) eq "1"}]

# =============================================================================
# Layout
# =============================================================================

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "cannot run: no design in $::env(CHECK_DEF)"
}
set micron [$block getDbUnitsPerMicron]

# =============================================================================
# Cell census
# =============================================================================

# Standard cells are the core cells with a function. Spare, fill, decap and
# tap cells, macros and anything else are counted apart.
set standard_types {CORE CORE_TIEHIGH CORE_TIELOW}
set physical_masters {^(DECAP|FILLER|TAPCELL)}

set standard_count 0
set standard_area  0.0
set spare_count    0
set spare_area     0.0
set hold_count     0
set hold_area      0.0
set slvt_count     0
set slvt_area      0.0
set other          [dict create]
set hold_masters   [dict create]
set flavors        [dict create]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set type [$master getType]
  if {[lsearch -exact $standard_types $type] < 0 || [regexp $physical_masters $master_name]} {
    dict incr other $type
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($micron * $micron)}]
  if {[regexp $spare_name_rule [$inst getName]]} {
    incr spare_count
    set spare_area [expr {$spare_area + $area}]
    continue
  }
  incr standard_count
  set standard_area [expr {$standard_area + $area}]

  if {[regexp {_ASAP7_75t_([A-Z]+)$} $master_name -> flavor]} {
    dict incr flavors $flavor
  } else {
    fail "cannot run: master $master_name has no threshold flavour in its name"
  }
  if {[regexp $slvt_name_rule $master_name]} {
    incr slvt_count
    set slvt_area [expr {$slvt_area + $area}]
  }
  if {[regexp $hold_name_rule [$inst getName]] && [$inst getSourceType] eq "TIMING"} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
    dict incr hold_masters $master_name
  }
}
if {$standard_count == 0} {
  fail "cannot run: no standard cells in $::env(CHECK_DEF)"
}

set hold_area_pct  [expr {100.0 * $hold_area / $standard_area}]
set slvt_count_pct [expr {100.0 * $slvt_count / $standard_count}]
set slvt_area_pct  [expr {100.0 * $slvt_area / $standard_area}]

# =============================================================================
# Report
# =============================================================================

set report [open $::env(CHECK_REPORT) w]
puts $report "$check: standard cells of $::env(CHECK_DEF)"
puts $report ""
puts $report [format "%-24s %8d cells %12.2f um2" "standard cells" $standard_count $standard_area]
puts $report [format "%-24s %8d cells %12.2f um2  counted apart" "spare cells" $spare_count $spare_area]
puts $report [format "%-24s %8d cells %12.2f um2  %6.2f %% of area" \
                "hold repair buffers" $hold_count $hold_area $hold_area_pct]
puts $report [format "%-24s %8d cells %12.2f um2  %6.2f %% of cells, %6.2f %% of area" \
                "SLVT cells" $slvt_count $slvt_area $slvt_count_pct $slvt_area_pct]
puts $report ""
puts $report "Threshold flavours (cells):"
dict for {flavor count} $flavors {
  puts $report [format "  %-4s %8d" $flavor $count]
}
puts $report ""
puts $report "Hold repair buffers by master (instance name $hold_name_rule, source TIMING):"
dict for {master_name count} $hold_masters {
  puts $report [format "  %-24s %8d" $master_name $count]
}
puts $report ""
puts $report "Instances left out of the standard cells, by master class:"
dict for {type count} $other {
  puts $report [format "  %-24s %8d" $type $count]
}
close $report

# =============================================================================
# Verdict
# =============================================================================

if {$check eq "hold_buffer_area"} {
  if {$hold_count == 0 && $hold_repair_ran} {
    fail "no hold repair buffers found by the rule $hold_name_rule, though hold repair ran"
  }
  set figure [format "%.2f %% of standard-cell area in %d hold buffers (limit under %.0f %%)" \
                $hold_area_pct $hold_count $hold_area_limit_pct]
  if {$hold_area_pct >= $hold_area_limit_pct} {
    fail $figure
  }
} else {
  set figure [format "%.2f %% of standard cells are SLVT, %.2f %% of their area (limit %.0f %% of cells)" \
                $slvt_count_pct $slvt_area_pct $slvt_count_limit_pct]
  if {$slvt_count_pct > $slvt_count_limit_pct} {
    fail $figure
  }
}
puts "$check PASS $figure"
