# -----------------------------------------------------------------------------
# spare_place.tcl : spare cell groups fixed at their unit centres
# -----------------------------------------------------------------------------

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# =============================================================================
# Groups and unit registers
# =============================================================================

# each group spare_<unit> of the RTL has a flip-flop tie, for unit u_<unit>
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_([a-z_]+)\.u_flop_tie$} [$inst getName] -> stem]} {
    dict set groups u_$stem {}
  }
}
if {[dict size $groups] == 0} {
  utl::error FLW 84 "spare place: no spare cell groups in the design"
}

set registers [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^spare_([a-z_]+)\.} $name -> stem] && [dict exists $groups u_$stem]} {
    dict lappend groups u_$stem $inst
    continue
  }
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set unit [lindex [split $name .] 0]
  if {[dict exists $groups $unit]} {
    set box [$inst getBBox]
    dict lappend registers $unit [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}

# =============================================================================
# Free sites
# =============================================================================

# Fixed cells (taps, end caps, macros, earlier groups) are the obstacles.
# Placed cells stay movable, and detailed placement moves them off the groups.
# The flow sources this file inside a procedure, so the tables that the
# procedures below share are declared global.
global rows taken row_height
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set taken [dict create]
proc take {box} {
  global taken rows row_height
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    if {[dict exists $rows $y]} {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    take [$inst getBBox]
  }
}

# Lower left corner and orientation of the free run of sites nearest (x, y)
# that fits width. A row step counts twice a step along the row, which keeps
# a group a few rows high.
proc free_place {x y width} {
  global rows taken row_height
  set best {}
  set best_cost inf
  set window [expr {20 * $row_height}]
  dict for {row_y segments} $rows {
    set dy [expr {$row_y + $row_height / 2 - $y}]
    if {abs($dy) > $window} continue
    set busy [lsort -integer -index 0 [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}]]
    foreach segment $segments {
      lassign $segment low high site orient
      set start $low
      foreach interval [concat $busy [list [list $high $high]]] {
        lassign $interval busy_low busy_high
        set end [expr {min($busy_low, $high)}]
        if {$end - $start >= $width} {
          set want [expr {min(max($x - $width / 2, $start), $end - $width)}]
          set column [expr {$low + (($want - $low) / $site) * $site}]
          if {$column < $start} {
            incr column $site
          }
          if {$column + $width <= $end} {
            set cost [expr {hypot($column + $width / 2 - $x, 2.0 * $dy)}]
            if {$cost < $best_cost} {
              set best_cost $cost
              set best [list $column $row_y $orient]
            }
          }
        }
        set start [expr {max($start, $busy_high)}]
      }
    }
  }
  return $best
}

# =============================================================================
# Placement
# =============================================================================

# Each group is fixed at the median of its unit's register positions, the
# widest cells first so that they take the sites nearest the centre.
set reach       40.0
set spare_count 0
set spare_area  0.0
dict for {unit cells} $groups {
  if {![dict exists $registers $unit]} {
    utl::error FLW 85 "spare place: no registers found for $unit"
  }
  set points [dict get $registers $unit]
  set middle [expr {[llength $points] / 2}]
  set x [lindex [lsort -integer -index 0 $points] $middle 0]
  set y [lindex [lsort -integer -index 1 $points] $middle 1]

  set widths [lmap inst $cells { list [[$inst getMaster] getWidth] $inst }]
  set low_x inf
  set low_y inf
  set high_x -inf
  set high_y -inf
  foreach entry [lsort -integer -decreasing -index 0 $widths] {
    lassign $entry width inst
    set place [free_place $x $y $width]
    if {$place eq ""} {
      utl::error FLW 86 "spare place: no free site for [$inst getName] near the centre of $unit"
    }
    lassign $place column row_y orient
    $inst setOrient $orient
    $inst setLocation $column $row_y
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    take $box
    set low_x  [expr {min($low_x, [$box xMin])}]
    set low_y  [expr {min($low_y, [$box yMin])}]
    set high_x [expr {max($high_x, [$box xMax])}]
    set high_y [expr {max($high_y, [$box yMax])}]
    incr spare_count
    set spare_area [expr {$spare_area + double($width) * [$box getDY] / ($micron * $micron)}]
  }

  # share of the unit's registers within reach of the group's centre
  set group_x [expr {($low_x + $high_x) / 2.0}]
  set group_y [expr {($low_y + $high_y) / 2.0}]
  set near 0
  foreach point $points {
    lassign $point point_x point_y
    if {hypot($point_x - $group_x, $point_y - $group_y) <= $reach * $micron} {
      incr near
    }
  }
  puts [format "spare place: %-12s %2d cells at (%6.1f, %6.1f) um, %5d registers, %5.1f %% within %.0f um" \
          $unit [llength $cells] [expr {$group_x / $micron}] [expr {$group_y / $micron}] [llength $points] \
          [expr {100.0 * $near / [llength $points]}] $reach]
}
puts [format "spare place: %d cells in %d groups fixed, %.2f um2" $spare_count [dict size $groups] $spare_area]
