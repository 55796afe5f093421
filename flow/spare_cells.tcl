# -----------------------------------------------------------------------------
# spare_cells.tcl : spare cell groups of the units, tied and clocked
# -----------------------------------------------------------------------------

set block  [ord::get_db_block]
set db     [ord::get_db]
set micron [$block getDbUnitsPerMicron]

# =============================================================================
# Groups and contents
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

# cell, number and instance name stem, the tie cell last
set contents {
  SDFHx1  2 flop
  NAND2x1 4 nand2
  NOR2x1  4 nor2
  AO22x1  2 ao22
  OA22x2  2 oa22
  INVx2   4 inv
  BUFx2   4 buf
  TIELOx1 1 tie
}
set flavour R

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

# the net ahead of every clock gate on the way to a register clock pin
proc ungated {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [ungated [[$inst findITerm CLK] getNet]]
    }
  }
  return $net
}

# registers of each unit, with their ungated clock nets
set registers [dict create]
set clock_use [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set unit [lindex [split [$inst getName] .] 0]
  if {![dict exists $groups $unit]} continue
  set box [$inst getBBox]
  dict lappend registers $unit [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set net [ungated [[$inst findITerm CLK] getNet]]
  dict incr clock_use [list $unit [clock_root $net] [$net getName]]
}

# =============================================================================
# Groups
# =============================================================================

# Pins are placed only after this first placement, and a unit near its pins
# still moves far in the next one (u_cfg_regs by about 150 um, to the north
# pins). The groups therefore wait at their centre here, movable, so that
# the stitching below takes each spare flip-flop into the chain of its
# neighbours, and spare_place.tcl fixes them after the next placement.
set scan_enable [[$block findBTerm scan_en] getNet]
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

  # the clock net that most registers of the unit use, for each root
  set clocks {}
  foreach root $roots {
    set net ""
    set most 0
    dict for {key count} $clock_use {
      lassign $key key_unit key_root key_net
      if {$key_unit eq $unit && $key_root eq $root && $count > $most} {
        set net $key_net
        set most $count
      }
    }
    if {$net eq ""} {
      utl::error FLW 81 "spare cells: no register of $unit on the clk_$root root"
    }
    lappend clocks [$block findNet $net]
  }

  set stem spare_[string range $unit 2 end]
  set cells {}
  foreach {cell number kind} $contents {
    set master [$db findMaster ${cell}_ASAP7_75t_$flavour]
    if {$master eq "NULL"} {
      utl::error FLW 82 "spare cells: no master ${cell}_ASAP7_75t_$flavour"
    }
    for {set index 0} {$index < $number} {incr index} {
      set name [expr {$number > 1 ? "${stem}_${kind}_$index" : "${stem}_$kind"}]
      set inst [odb::dbInst_create $block $master $name]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend cells $inst
      incr spare_count
      set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / ($micron * $micron)}]
    }
  }

  # every input on the group's tie cell, flip-flops clocked and on scan_en
  set tie [lindex $cells end]
  set low [odb::dbNet_create $block ${stem}_low]
  [$tie findITerm L] connect $low
  set flop 0
  foreach inst [lrange $cells 0 end-1] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      switch [[$iterm getMTerm] getName] {
        CLK     { $iterm connect [lindex $clocks $flop]; incr flop }
        SE      { $iterm connect $scan_enable }
        SI      { }
        default { $iterm connect $low }
      }
    }
  }
  foreach inst $cells {
    $inst setDoNotTouch 1
  }
  $low setDoNotTouch 1
  puts [format "spare cells: %-12s %d cells at (%.1f, %.1f) um, flip-flops on %s" $unit [llength $cells] \
          [expr {$x / double($micron)}] [expr {$y / double($micron)}] [join [lmap net $clocks { $net getName }] " and "]]
}
puts [format "spare cells: %d cells in %d groups, %.2f um2" $spare_count [dict size $groups] $spare_area]

# the chains take the spare flip-flops with every other scan cell
source $::env(RMC_FLOW)/scan_stitch.tcl
