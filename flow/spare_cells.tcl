# -----------------------------------------------------------------------------
# spare_cells.tcl : spare cell groups moved to their units, then stitched
# -----------------------------------------------------------------------------

set block  [ord::get_db_block]
set db     [ord::get_db]
set micron [$block getDbUnitsPerMicron]

# =============================================================================
# Groups
# =============================================================================

# unit, then the clock roots of its two spare flip-flops
set groups {
  u_req_in    {core core}
  u_pipe_arb  {core core}
  u_lookup    {core core}
  u_miss_file {core core}
  u_data_path {core core}
  u_rsp_out   {core core}
  u_host_link {core host}
  u_cfg_regs  {cfg  cfg}
}

# =============================================================================
# Registers and clock nets
# =============================================================================

# root mux behind a clock net, through clock gates and buffers
proc clock_root {net} {
  global root_of
  if {[info exists root_of($net)]} {
    return $root_of($net)
  }
  set root ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set name [[$iterm getInst] getName]
    if {[regexp {^u_clock_root\.u_(core|host|cfg)_mux\.u_cell$} $name -> root]} break
    foreach pin {CLK A} {
      set input [[$iterm getInst] findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set root [clock_root [$input getNet]]
        break
      }
    }
    break
  }
  set root_of($net) $root
  return $root
}

# registers of each unit
set registers [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set unit [lindex [split [$inst getName] .] 0]
  if {![dict exists $groups $unit]} continue
  set box [$inst getBBox]
  dict lappend registers $unit [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# =============================================================================
# Groups
# =============================================================================

# Pins are placed only after this first placement, and a unit near its pins
# still moves far in the next one (u_cfg_regs by about 150 um, to the north
# pins). The groups therefore wait at their centre here, movable, so that
# the stitching below takes each spare flip-flop into the chain of its
# neighbours, and spare_place.tcl fixes them after the next placement.
set spare_count 0
set spare_area  0.0

dict for {unit roots} $groups {
  if {![dict exists $registers $unit]} {
    utl::error FLW 80 "spare cells: no registers found for $unit"
  }
  set points [dict get $registers $unit]
  set middle [expr {[llength $points] / 2}]
  set x [lindex [lsort -integer -index 0 $points] $middle 0]
  set y [lindex [lsort -integer -index 1 $points] $middle 1]

  set stem spare_[string range $unit 2 end]
  set cells {}
  foreach inst [$block getInsts] {
    if {[string match ${stem}.* [$inst getName]]} {
      lappend cells $inst
    }
  }
  if {![llength $cells]} {
    utl::error FLW 81 "spare cells: no cells of $stem in the netlist"
  }

  # the two flip-flops on the planned clock roots
  set flops {}
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $cells] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  if {[llength $flops] != 2} {
    utl::error FLW 82 "spare cells: $stem holds [llength $flops] flip-flops, 2 planned"
  }
  foreach flop $flops root $roots {
    set net [[$flop findITerm CLK] getNet]
    if {[clock_root $net] ne $root} {
      utl::error FLW 83 "spare cells: [$flop getName] is not on the clk_$root root"
    }
  }

  foreach inst $cells {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr spare_count
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / ($micron * $micron)}]
  }
  puts [format "spare cells: %-12s %d cells at (%.1f, %.1f) um, flip-flops on %s" $unit [llength $cells] \
          [expr {$x / double($micron)}] [expr {$y / double($micron)}] \
          [join [lmap flop $flops { [[$flop findITerm CLK] getNet] getName }] " and "]]
}
puts [format "spare cells: %d cells in %d groups, %.2f um2" $spare_count [dict size $groups] $spare_area]

# the chains take the spare flip-flops with every other scan cell
source $::env(RMC_FLOW)/scan_stitch.tcl
