# -----------------------------------------------------------------------------
# port_cells.tcl : fixed port cells at the pins
# -----------------------------------------------------------------------------
# Sourced ahead of global placement, once the pins are placed. The cells are
# fixed and marked do-not-touch together with the port nets, so that the
# buffer removal of the next step and every later repair leave them alone.

set block  [ord::get_db_block]
set db     [ord::get_db]
set dbu    [expr {double([$block getDbUnitsPerMicron])}]
set ::port_reach [expr {round($::env(RMC_PORT_CELL_REACH) * $dbu)}]
set buffer [$db findMaster $::env(RMC_PORT_CELL)]
set strong [$db findMaster $::env(RMC_RESET_CELL)]
if {$buffer eq "NULL" || $strong eq "NULL"} {
  utl::error FLW 60 "port cells: no master $::env(RMC_PORT_CELL) or $::env(RMC_RESET_CELL)"
}

# =============================================================================
# Free sites by row
# =============================================================================

# Only fixed cells count: taps, end caps and the port cells placed here.
# Every other cell is placed again by the next step. The hook is sourced
# inside a procedure, so what the procedures below share is global.
set ::port_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::port_rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set row_at [dict create]
foreach entry $::port_rows {
  lassign $entry row lx ly ux uy
  dict lappend row_at $ly $entry
}
set ::port_taken [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} continue
  set box [$inst getBBox]
  if {![dict exists $row_at [$box yMin]]} continue
  foreach entry [dict get $row_at [$box yMin]] {
    lassign $entry row lx ly ux uy
    if {[$box xMax] > $lx && [$box xMin] < $ux} {
      dict lappend ::port_taken $row [list [$box xMin] [$box xMax]]
    }
  }
}

# distance between two boxes, zero where they touch or overlap
proc box_distance {a b} {
  lassign $a alx aly aux auy
  lassign $b blx bly bux buy
  set dx [expr {max(0, max($blx - $aux, $alx - $bux))}]
  set dy [expr {max(0, max($bly - $auy, $aly - $buy))}]
  return [expr {hypot($dx, $dy)}]
}

# The free site of a row nearest to the target x for a cell of the given
# width, or an empty list where the row has no room.
proc nearest_site {entry width target} {
  lassign $entry row lx ly ux uy
  set step [[$row getSite] getWidth]
  set used [list [list $lx $lx] [list $ux $ux]]
  if {[dict exists $::port_taken $row]} {
    lappend used {*}[dict get $::port_taken $row]
  }
  set used [lsort -integer -index 0 $used]
  set best {}
  set edge $lx
  foreach interval $used {
    lassign $interval start end
    set low  [expr {$lx + int(ceil(($edge - $lx) / double($step))) * $step}]
    set high [expr {$lx + int(floor(($start - $width - $lx) / double($step))) * $step}]
    if {$high >= $low} {
      set x [expr {$lx + round((min(max($target, $low), $high) - $lx) / double($step)) * $step}]
      set x [expr {min(max($x, $low), $high)}]
      if {![llength $best] || abs($x - $target) < abs([lindex $best 0] - $target)} {
        set best [list $x]
      }
    }
    set edge [expr {max($edge, $end)}]
  }
  return $best
}

# =============================================================================
# Placement beside the pin
# =============================================================================

set ::port_farthest 0
set ::port_farthest_name ""

# fixes the cell in the free site nearest to the pin of the port
proc place_at_pin {inst bterm} {
  set pin [$bterm getBBox]
  set pin_box [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
  set master [$inst getMaster]
  set width  [$master getWidth]
  set target [expr {([$pin xMin] + [$pin xMax] - $width) / 2}]

  set best {}
  foreach entry $::port_rows {
    lassign $entry row lx ly ux uy
    if {[box_distance $pin_box [list $lx $ly $ux $uy]] > $::port_reach} continue
    set site [nearest_site $entry $width $target]
    if {![llength $site]} continue
    set x [lindex $site 0]
    set distance [box_distance $pin_box [list $x $ly [expr {$x + $width}] $uy]]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $entry $x]
    }
  }
  if {![llength $best]} {
    utl::error FLW 61 "port cells: no free site within reach of [$bterm getName]"
  }

  lassign $best distance entry x
  lassign $entry row lx ly ux uy
  $inst setOrient [$row getOrient]
  $inst setLocation $x $ly
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
  dict lappend ::port_taken $row [list $x [expr {$x + $width}]]
  if {$distance > $::port_farthest} {
    set ::port_farthest $distance
    set ::port_farthest_name [$bterm getName]
  }
}

# =============================================================================
# Port cells
# =============================================================================

proc net_name {base} {
  set name ${base}_port
  while {[[ord::get_db_block] findNet $name] ne "NULL"} {
    append name _
  }
  return $name
}

# A spare flip-flop is do-not-touch from its creation, and its scan enable
# still moves behind the scan_en port cell, so the mark is lifted for the move.
proc move_load {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $kept
}

# the port drives the cell, and the cell drives every load of the port
proc buffer_input {bterm master} {
  set block [ord::get_db_block]
  set net   [$bterm getNet]
  set base  [regsub -all {[^A-Za-z0-9]} [$bterm getName] _]
  set inner [odb::dbNet_create $block [net_name $base]]
  foreach iterm [$net getITerms] {
    move_load $iterm $inner
  }
  set cell [odb::dbInst_create $block $master ${base}_port_buffer]
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $inner
  return $cell
}

# The cell drives the port alone and takes the logic's net. A chain end
# that scan stitching already gave a buffer of this kind keeps it.
proc buffer_output {bterm master} {
  set block [ord::get_db_block]
  set net   [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [[lindex $iterms 0] isOutputSignal]} {
    set cell [[lindex $iterms 0] getInst]
    if {[[$cell getMaster] getName] eq [$master getName]} {
      return $cell
    }
  }
  set base  [regsub -all {[^A-Za-z0-9]} [$bterm getName] _]
  set inner [odb::dbNet_create $block [net_name $base]]
  foreach iterm $iterms {
    move_load $iterm $inner
  }
  set cell [odb::dbInst_create $block $master ${base}_port_buffer]
  [$cell findITerm A] connect $inner
  [$cell findITerm Y] connect $net
  return $cell
}

set clocks $::env(RMC_CLOCK_PORTS)
set resets $::env(RMC_RESET_PORTS)
set counts [dict create input 0 output 0 reset 0]

# Reset buffers first, since they are the widest. The net behind each one
# reaches asynchronous clears, so it keeps double spacing on every signal
# layer and is never buffered.
create_ndr -name RESET_SPACING -spacing {M1:M7 *2} -width {M1:M7 *1}
set load_reach [expr {round(10.0 * $dbu)}]
set at_pin_resets {}
foreach name $resets {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 62 "port cells: no reset port $name"
  }
  set cell [buffer_input $bterm $strong]
  place_at_pin $cell $bterm
  [$bterm getNet] setDoNotTouch 1
  set inner [[$cell findITerm Y] getNet]
  $inner setDoNotTouch 1
  assign_ndr -ndr RESET_SPACING -net [$inner getName]
  dict incr counts reset

  # The spaced net can take no repeater, and its delay grows with the
  # square of its length, so its loads (the synchronizer, and on rst_core_n
  # the divider hold logic that reads it) are kept in a region of the logic
  # rows nearest the buffer.
  # A reset of RMC_RESET_AT_PIN gets its region in the gap rows below the
  # port cells instead, once they are placed.
  if {$name in $::env(RMC_RESET_AT_PIN)} {
    lappend at_pin_resets $name $cell $inner
    continue
  }
  set box [$cell getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest {}
  foreach entry $::port_rows {
    lassign $entry row lx ly ux uy
    if {[string match ROW_GAP_* [$row getName]]} continue
    set px [expr {min(max($x, $lx), $ux)}]
    set py [expr {min(max($y, $ly), $uy)}]
    set distance [expr {hypot($px - $x, $py - $y)}]
    if {![llength $nearest] || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $px $py]
    }
  }
  lassign $nearest distance px py
  set core [$block getCoreArea]
  set region [odb::dbRegion_create $block ${name}_loads]
  odb::dbBox_create $region \
    [expr {max([$core xMin], $px - $load_reach)}] [expr {max([$core yMin], $py - $load_reach)}] \
    [expr {min([$core xMax], $px + $load_reach)}] [expr {min([$core yMax], $py + $load_reach)}]
  $region setRegionType INCLUSIVE
  foreach iterm [$inner getITerms] {
    if {[$iterm isInputSignal]} {
      $region addInst [$iterm getInst]
    }
  }
}

# The forwarded clock keeps its clock buffer, which buffer removal would
# take out. It stays free, since at the pin it would make cfg_aclk later
# and put hold buffers on the AXI4-Lite outputs.
set aclk [$block findBTerm $::env(RMC_FORWARDED_CLOCK)]
foreach iterm [[$aclk getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    [$iterm getInst] setDoNotTouch 1
    [$aclk getNet] setDoNotTouch 1
  }
}

foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set name [$bterm getName]
  set net  [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || $name in $clocks || $name in $resets || $name eq [$aclk getName]} continue
  if {[llength [$net getBTerms]] != 1} {
    utl::error FLW 63 "port cells: $name shares its net with another port"
  }
  if {[$bterm getIoType] eq "INPUT"} {
    set cell [buffer_input $bterm $buffer]
    dict incr counts input
  } elseif {[$bterm getIoType] eq "OUTPUT"} {
    set cell [buffer_output $bterm $buffer]
    dict incr counts output
  } else {
    utl::error FLW 64 "port cells: $name is neither input nor output"
  }
  place_at_pin $cell $bterm
  $net setDoNotTouch 1
}

# =============================================================================
# Synchronizer windows in the gap
# =============================================================================

# The cfg reset clears the AXI4-Lite outputs, whose port cells stand at the
# top of the gap in the macro row. Its synchronizer and the gates that force
# those outputs low are kept in a window of the gap rows right below the
# port cells, so that the clear runs from the pin to the outputs without
# going down the gap and back (about 90 um each way). The window is left
# unblocked below.
set windows {}
foreach {name cell inner} $at_pin_resets {
  set box [$cell getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set column {}
  set bottom inf
  foreach entry $::port_rows {
    lassign $entry row lx ly ux uy
    if {![string match ROW_GAP_* [$row getName]] || $x < $lx || $x > $ux} continue
    lappend column $entry
    set bottom [expr {min($bottom, $ly)}]
  }
  set top inf
  foreach inst [$block getInsts] {
    if {![string match *_port_buffer [$inst getName]]} continue
    set inst_box [$inst getBBox]
    foreach entry $column {
      lassign $entry row lx ly ux uy
      if {[$inst_box yMin] == $ly && [$inst_box xMin] >= $lx && [$inst_box xMax] <= $ux} {
        set top [expr {min($top, $ly)}]
      }
    }
  }
  if {![llength $column] || $top == inf} {
    utl::error FLW 65 "port cells: no gap rows with port cells above $name"
  }
  lassign [lindex $column 0] row lx ly ux uy
  set low_y [expr {max($bottom, $top - 2 * $load_reach)}]
  if {$top - $low_y < $load_reach / 2} {
    utl::error FLW 66 "port cells: the gap rows leave no window below the port cells for $name"
  }
  set region [odb::dbRegion_create $block ${name}_loads]
  odb::dbBox_create $region $lx $low_y $ux $top
  $region setRegionType INCLUSIVE
  lappend windows [list $lx $low_y $ux $top]

  # The synchronizer and the other loads of the reset net that no earlier
  # region holds. A load that also reads the spaced rst_core_n net is
  # already held in the core reset's region, and this net runs down the gap
  # to it. In the present netlist that load is the divider hold's OR gate,
  # which reads both spaced nets. A cell of the hold logic that reads this
  # net alone, such as an inverter on the rst_cfg_n side, is held in no
  # earlier region and joins the window, and the net behind it runs down
  # the gap instead.
  set members 0
  foreach iterm [$inner getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getInst] getRegion] ne "NULL"} continue
    $region addInst [$iterm getInst]
    incr members
  }

  # the inverters between the synchronizer's flip-flops and its scan bypass
  set sync_cells {}
  foreach inst [$region getRegionInsts] {
    lappend sync_cells $inst
  }
  foreach inst $sync_cells {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        set cell [$load getInst]
        if {[$load isInputSignal] && [$cell getRegion] eq "NULL" && [llength [$cell getITerms]] <= 4 \
              && [regexp {^(INV|BUF)} [[$cell getMaster] getName]]} {
          $region addInst $cell
          incr members
        }
      }
    }
  }

  # The drivers of the output port cells of the reset's interface, and the
  # inverters and buffers ahead of their inputs
  proc add_cone {region inst depth} {
    if {[$inst getRegion] ne "NULL" || [$inst isDoNotTouch] || [string match SDF* [[$inst getMaster] getName]]} {
      return 0
    }
    $region addInst $inst
    set added 1
    if {$depth == 0} {
      return $added
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach driver [[$iterm getNet] getITerms] {
        set cell [$driver getInst]
        if {[$driver isOutputSignal] && [regexp {^(INV|BUF)} [[$cell getMaster] getName]]} {
          incr added [add_cone $region $cell [expr {$depth - 1}]]
        }
      }
    }
    return $added
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || ![string match $::env(RMC_RESET_AT_PIN_OUTPUTS) [$bterm getName]]} continue
    foreach iterm [[$bterm getNet] getITerms] {
      set port_cell [$iterm getInst]
      if {![string match *_port_buffer [$port_cell getName]]} continue
      set input [[$port_cell findITerm A] getNet]
      foreach driver [$input getITerms] {
        if {[$driver isOutputSignal]} {
          incr members [add_cone $region [$driver getInst] 2]
        }
      }
    }
  }
  puts [format "port cells: %s window %.2f to %.2f um in x, %.2f to %.2f um in y, %d cells" $name \
    [expr {$lx / $dbu}] [expr {$ux / $dbu}] [expr {$low_y / $dbu}] [expr {$top / $dbu}] $members]
}

# The cfg unit's registers no longer follow the synchronizer, which sits in
# the window above, and without a hold they part, most of them west to the
# lookup unit under the tag macros. That stretches the clk_cfg tree and the
# paths between the cfg and core registers, which then take some 6,000 more
# hold buffers in the shift mode. Its cells are kept in a region at the
# mouth of the gap instead, where the AXI4-Lite wires come down.
# The region ends 2 um below the macros, their rows' halo.
set mouth_y inf
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set mouth_y [expr {min($mouth_y, [[$inst getBBox] yMin])}]
  }
}
foreach {name cell inner} $at_pin_resets {
  lassign [lindex $windows 0] window_lx window_ly window_ux window_uy
  # west of the core reset's region, which also lies at the mouth
  set centre_x [expr {($window_lx + $window_ux) / 2}]
  set low_x  [expr {$centre_x - 5 * $load_reach}]
  set high_x [expr {$centre_x - $load_reach}]
  set top_y [expr {$mouth_y - round(2.0 * $dbu)}]
  set region [odb::dbRegion_create $block $::env(RMC_UNIT_AT_GAP)_cells]
  odb::dbBox_create $region $low_x [expr {$top_y - 2 * $load_reach}] $high_x $top_y
  $region setRegionType INCLUSIVE
  set members 0
  foreach inst [$block getInsts] {
    if {[string match $::env(RMC_UNIT_AT_GAP).* [$inst getName]] && [$inst getRegion] eq "NULL" \
          && [$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
      $region addInst $inst
      incr members
    }
  }
  puts [format "port cells: %s held at the gap's mouth, %.2f to %.2f um in x, %.2f to %.2f um in y, %d cells" \
    $::env(RMC_UNIT_AT_GAP) [expr {$low_x / $dbu}] [expr {$high_x / $dbu}] \
    [expr {($top_y - 2 * $load_reach) / $dbu}] [expr {$top_y / $dbu}] $members]
}

# The rows that the floorplan adds in the middle gap of the macro row
# (ROW_GAP_*) serve the north port cells alone, since logic placed there
# would hang on wires 80 um long down the gap. Their free sites are blocked,
# but for the synchronizer windows.
set blocked 0
foreach entry $::port_rows {
  lassign $entry row lx ly ux uy
  if {![string match ROW_GAP_* [$row getName]]} continue
  set open 0
  foreach window $windows {
    lassign $window window_lx window_ly window_ux window_uy
    if {$ly >= $window_ly && $uy <= $window_uy && $lx < $window_ux && $ux > $window_lx} {
      set open 1
    }
  }
  if {$open} continue
  set used [list [list $lx $lx] [list $ux $ux]]
  if {[dict exists $::port_taken $row]} {
    lappend used {*}[dict get $::port_taken $row]
  }
  set edge $lx
  foreach interval [lsort -integer -index 0 $used] {
    lassign $interval start end
    if {$start > $edge} {
      odb::dbBlockage_create $block $edge $ly $start $uy
      incr blocked
    }
    set edge [expr {max($edge, $end)}]
  }
}

puts [format "port cells: %d inputs, %d outputs and %d resets, farthest %.2f um from its pin (%s), reach %.1f um, %d blockages in the gap" \
  [dict get $counts input] [dict get $counts output] [dict get $counts reset] \
  [expr {$::port_farthest / $dbu}] $::port_farthest_name $::env(RMC_PORT_CELL_REACH) $blocked]
