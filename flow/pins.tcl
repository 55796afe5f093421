# -----------------------------------------------------------------------------
# pins.tcl : pin sides by interface
# -----------------------------------------------------------------------------
# Requests enter west and responses leave east, below the macro row. The
# host link and both functional clocks are south, with clk_core and clk_host
# at the middle of the edge next to the clock roots. Control, scan and the
# core and cfg resets are north, in the middle gap of the macro row.

set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  if {![llength $names]} {
    utl::error FLW 20 "pins: no port matches $pattern"
  }
  return [lsort -dictionary $names]
}

# =============================================================================
# Edges below the macro row and the middle gap
# =============================================================================

set row_bottom [microns [$core yMax]]
set gap_lx [microns [$die xMin]]
set gap_ux [microns [$die xMax]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set row_bottom [expr {min($row_bottom, [microns [$box yMin]])}]
  if {[regexp {u_data_bank0_3\.} [$inst getName]]} {
    set gap_lx [microns [$box xMax]]
  }
  if {[regexp {u_data_bank1_0\.} [$inst getName]]} {
    set gap_ux [microns [$box xMin]]
  }
}
set side_top [expr {$row_bottom - 3.0}]
set side_bottom [expr {[microns [$core yMin]] + 1.0}]
set middle [expr {([microns [$die xMin]] + [microns [$die xMax]]) / 2.0}]

# =============================================================================
# Regions
# =============================================================================

# request, west
set_io_pin_constraint -pin_names [ports req_*] -region left:$side_bottom-$side_top

# response, east
set_io_pin_constraint -pin_names [ports rsp_*] -region right:$side_bottom-$side_top

# host link and functional clocks, south
set_io_pin_constraint -pin_names [concat [ports host_*] [ports rst_host_n]] -region bottom:*
set_io_pin_constraint -pin_names {clk_core clk_host} -region bottom:[expr {$middle - 3.0}]-[expr {$middle + 3.0}]

# control, scan and resets, north in the middle gap
set north [concat [ports cfg_*] [ports scan_*] [ports clk_scan] [ports rst_core_n] [ports rst_cfg_n]]
set_io_pin_constraint -pin_names $north -region top:[expr {$gap_lx + 1.0}]-[expr {$gap_ux - 1.0}]
