# -----------------------------------------------------------------------------
# macros.tcl : macro row along the north edge
# -----------------------------------------------------------------------------
# From west to east: the tag pair, bank 0 and, past the middle gap that
# carries the north pins down to the config registers, bank 1. The macros of
# a pair face each other across a shared pin channel that opens south, and
# neighbouring pairs stand back to back. Every macro is flipped north to
# south, which brings its clock pin, the last on its pin edge, to the foot
# of the channel next to the logic region.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# =============================================================================
# Macros by master and instance name
# =============================================================================

set tag  [dict create]
set data [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name   [$inst getName]
  if {$master eq "fakeram7_64x256" && [regexp {u_tag_bank([01])\.} $name -> bank]} {
    dict set tag $bank $inst
  } elseif {$master eq "fakeram_256x128" && [regexp {u_data_bank([01])_([0-3])\.} $name -> bank part]} {
    dict set data $bank$part $inst
  } elseif {[[$inst getMaster] isBlock]} {
    utl::error FLW 10 "macros: $name ($master) has no place in the macro row"
  }
}
if {[dict size $tag] != 2 || [dict size $data] != 8} {
  utl::error FLW 11 "macros: found [dict size $tag] tag and [dict size $data] data macros, expected 2 and 8"
}

# west to east, with the side of each macro that carries its pins
set row [list \
  [dict get $tag 0]   R180 [dict get $tag 1]   MX \
  [dict get $data 00] R180 [dict get $data 01] MX \
  [dict get $data 02] R180 [dict get $data 03] MX \
  [dict get $data 10] R180 [dict get $data 11] MX \
  [dict get $data 12] R180 [dict get $data 13] MX]

# =============================================================================
# Row geometry
# =============================================================================

set core_lx [microns [$core xMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]

# Pairs stand back to back two sites apart, since the obstructions of
# abutting macros break the metal spacing rules on M1 to M4.
set back_gap 0.108

# Five pin channels and the middle gap share what the macros leave of the
# width. A channel carries the 534 signal pins of a data pair (M5 and M7
# over the macros take most of them), and the middle gap the 145 north pins.
set macro_width 0.0
foreach {inst orient} $row {
  set macro_width [expr {$macro_width + [microns [[$inst getMaster] getWidth]]}]
}
set channel_least 10.0
set gap_least     16.0
set spare [expr {$core_ux - $core_lx - $macro_width - 5 * $channel_least - $gap_least - 3 * $back_gap - 1.0}]
if {$spare < 0} {
  utl::error FLW 12 [format "macros: the core is %.1f um short for the macro row" [expr {-$spare}]]
}
set channel [expr {$channel_least + $spare / 6.0}]
set gap     [expr {$gap_least + $spare / 6.0}]

# x on the site grid, and y such that the clock pin, and with it every pin,
# lies on an M4 track; the flip moves the pins off the tracks by a part of
# a pitch, which is taken off the top
set site 0.054
set tracks [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$tracks getGridPatternY 0] track_origin track_count track_step

# =============================================================================
# Placement
# =============================================================================

set x $core_lx
set index 0
foreach {inst orient} $row {
  set master [$inst getMaster]
  set width  [microns [$master getWidth]]
  set height [microns [$master getHeight]]
  set y [expr {$core_uy - $height}]
  set x [expr {$site * ceil($x / $site - 1e-6)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
  set off [expr {($pin_y - $track_origin) % $track_step}]
  if {$off != 0} {
    set y [expr {$y - $off / double($dbu)}]
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  }
  $inst setPlacementStatus FIRM
  puts [format "macros: %-50s %s at %8.3f %8.3f" [$inst getName] $orient $x $y]

  # pairs share a channel, pairs stand back to back, and the middle gap
  # follows the second pair of bank 0
  set x [expr {$x + $width}]
  if {$index % 2 == 0} {
    set x [expr {$x + $channel}]
  } elseif {$index == 5} {
    set x [expr {$x + $gap}]
  } else {
    set x [expr {$x + $back_gap}]
  }
  incr index
}

# =============================================================================
# Halos
# =============================================================================

set halo [expr {round(2.0 * $dbu)}]
foreach {inst orient} $row {
  odb::dbBox_create $inst $halo $halo $halo $halo
}
