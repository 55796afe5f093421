# -----------------------------------------------------------------------------
# macros.tcl : macro row along the north edge
# -----------------------------------------------------------------------------
# From west to east: the tag pair, bank 0 and, past the middle gap that
# carries the north pins down to the config registers, bank 1. The macros of
# a pair face each other across a shared pin channel that opens south, and
# neighbouring pairs stand back to back.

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
  [dict get $tag 0]   MY [dict get $tag 1]   R0 \
  [dict get $data 00] MY [dict get $data 01] R0 \
  [dict get $data 02] MY [dict get $data 03] R0 \
  [dict get $data 10] MY [dict get $data 11] R0 \
  [dict get $data 12] MY [dict get $data 13] R0]

# =============================================================================
# Row geometry
# =============================================================================

set core_lx [microns [$core xMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]

# Five pin channels and the middle gap share what the macros leave of the
# width. A channel carries the 534 signal pins of a data pair (M5 and M7
# over the macros take most of them), and the middle gap the 145 north pins.
set macro_width 0.0
foreach {inst orient} $row {
  set macro_width [expr {$macro_width + [microns [[$inst getMaster] getWidth]]}]
}
set channel_least 10.0
set gap_least     16.0
set spare [expr {$core_ux - $core_lx - $macro_width - 5 * $channel_least - $gap_least - 1.0}]
if {$spare < 0} {
  utl::error FLW 12 [format "macros: the core is %.1f um short for the macro row" [expr {-$spare}]]
}
set channel [expr {$channel_least + $spare / 6.0}]
set gap     [expr {$gap_least + $spare / 6.0}]

# x on the site grid and y on the M4 track grid of the pins; both macro
# heights are whole numbers of tracks, so every macro ends at the north edge
set site 0.054
set pitch_y 0.048

# =============================================================================
# Placement
# =============================================================================

set x $core_lx
set index 0
foreach {inst orient} $row {
  set master [$inst getMaster]
  set width  [microns [$master getWidth]]
  set height [microns [$master getHeight]]
  set y [expr {$pitch_y * floor(($core_uy - $height) / $pitch_y)}]
  set x [expr {$site * ceil($x / $site - 1e-6)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "macros: %-50s %s at %8.3f %8.3f" [$inst getName] $orient $x $y]

  # pairs share a channel, pairs abut back to back, and the middle gap
  # follows the second pair of bank 0
  set x [expr {$x + $width}]
  if {$index % 2 == 0} {
    set x [expr {$x + $channel}]
  } elseif {$index == 5} {
    set x [expr {$x + $gap}]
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
