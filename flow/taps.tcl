# -----------------------------------------------------------------------------
# taps.tcl : row cutting, end caps and well taps
# -----------------------------------------------------------------------------
# Row pieces under 14 um (pin channels and short rows beside macros) get no
# tap from the tool, so they are dropped and stay free of cells.

tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master  $::env(TAP_CELL_NAME) \
  -halo_width_x   $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y   $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width  14

# =============================================================================
# Rows for the north port cells
# =============================================================================

# The north pins sit in the middle gap of the macro row, which is too narrow
# for the tool's rows, and their port cells must stand within a few um of
# them. A band of short rows is added at the top of the gap, with a tap at
# each end, before the grid is built so that its rails reach them. About 145
# port cells need five of its rows, and the cfg reset synchronizer with the
# gates of the AXI4-Lite outputs takes a window below them (port_cells.tcl).
set block  [ord::get_db_block]
set core   [$block getCoreArea]
set site   [[lindex [$block getRows] 0] getSite]
set tap    [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set dbu    [$block getDbUnitsPerMicron]
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set band   40

foreach inst [$block getInsts] {
  if {[regexp {u_data_bank0_3\.} [$inst getName]]} {
    set gap_lx [expr {[[$inst getBBox] xMax] + $halo_x}]
  }
  if {[regexp {u_data_bank1_0\.} [$inst getName]]} {
    set gap_ux [expr {[[$inst getBBox] xMin] - $halo_x}]
  }
}
set site_w [$site getWidth]
set site_h [$site getHeight]
set first  [expr {int(ceil(($gap_lx - [$core xMin]) / double($site_w)))}]
set last   [expr {int(floor(($gap_ux - [$core xMin]) / double($site_w)))}]
set x      [expr {[$core xMin] + $first * $site_w}]
set sites  [expr {$last - $first}]
set top    [expr {([$core yMax] - [$core yMin]) / $site_h}]

for {set index [expr {$top - $band}]} {$index < $top} {incr index} {
  set y [expr {[$core yMin] + $index * $site_h}]
  set orient [expr {$index % 2 ? "MX" : "R0"}]
  odb::dbRow_create $block ROW_GAP_$index $site $x $y $orient HORIZONTAL $sites $site_w

  set left [odb::dbInst_create $block $tap PHY_EDGE_ROW_GAP_${index}_Left]
  $left setOrient $orient
  $left setLocation $x $y
  $left setPlacementStatus LOCKED
  set right [odb::dbInst_create $block $tap PHY_EDGE_ROW_GAP_${index}_Right]
  $right setOrient [expr {$index % 2 ? "R180" : "MY"}]
  $right setLocation [expr {$x + $sites * $site_w - [$tap getWidth]}] $y
  $right setPlacementStatus LOCKED
}
puts "taps: [expr {$band}] rows of [expr {$sites * $site_w / double($dbu)}] um in the middle gap"
