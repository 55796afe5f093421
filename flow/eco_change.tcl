# -----------------------------------------------------------------------------
# eco_change.tcl : functional change on the routed slice
# -----------------------------------------------------------------------------
# The change file of scripts/netlist_diff.py names the cells to add, their
# connections, and the kept nets they read by a kept cell's pin. Every start
# cell stays where it is: the new cells go into the gaps nearest their
# drivers and loads, and only the nets that the change touches are routed
# again. Timing is repaired afterwards by the ECO stage of the release.

set change_file $::env(RMC_CHANGE_FILE)
set change_out  $::env(RMC_CHANGE_ODB)
set started     [clock seconds]

read_db $::env(RMC_CHANGE_IN)
set block [ord::get_db_block]
set db    [ord::get_db]
write_def $::env(RMC_CHANGE_START_DEF)

# pins of a net, by instance and terminal name
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [$inst getLocation]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set nets_before [$net getName] [net_pins $net]
}

# =============================================================================
# Change file
# =============================================================================

set handle [open $change_file]
set lines [split [string trim [read $handle]] \n]
close $handle

set cells {}
set pins {}
set endpoints {}
set nets [dict create]
set unused 0
foreach line $lines {
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    cell     { lappend cells [lrange $fields 1 2] }
    pin      { lappend pins [lrange $fields 1 3] }
    endpoint { lappend endpoints [lrange $fields 1 3] }
    net      { dict set nets [lindex $fields 1] [lrange $fields 2 end] }
    unused   { incr unused }
    removed  { utl::error FLW 90 "eco change: the change removes register [lindex $fields 1], which this stage does not do" }
    default  { utl::error FLW 91 "eco change: unread line in $change_file: $line" }
  }
}
if {![llength $cells] && ![llength $endpoints]} {
  utl::error FLW 92 "eco change: $change_file holds no change"
}

# a net of the change: new, or kept and found through a kept cell's pin or a port
proc change_net {name} {
  global block nets
  set entry [dict get $nets $name]
  switch -- [lindex $entry 0] {
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
    }
    port {
      set bterm [$block findBTerm [lindex $entry 1]]
      if {$bterm eq "NULL"} {
        utl::error FLW 93 "eco change: no port [lindex $entry 1] for $name"
      }
      set net [$bterm getNet]
    }
    old - clock {
      set inst [$block findInst [lindex $entry 1]]
      if {$inst eq "NULL"} {
        utl::error FLW 94 "eco change: no cell [lindex $entry 1] for $name"
      }
      set net [[$inst findITerm [lindex $entry 2]] getNet]
    }
  }
  if {$net eq "NULL"} {
    utl::error FLW 95 "eco change: $name leads to no net of the layout"
  }
  return $net
}

# =============================================================================
# Cells and connections
# =============================================================================

source $::env(RMC_FLOW)/keep_port_cells.tcl
remove_fillers
global_route -start_incremental

set added {}
foreach cell $cells {
  lassign $cell name type
  set master [$db findMaster $type]
  if {$master eq "NULL"} {
    utl::error FLW 96 "eco change: no cell type $type"
  }
  lappend added [odb::dbInst_create $block $master $name]
}
foreach pin $pins {
  lassign $pin name terminal net
  set iterm [[$block findInst $name] findITerm $terminal]
  if {$iterm eq "NULL"} {
    utl::error FLW 97 "eco change: $name has no pin $terminal"
  }
  $iterm connect [change_net $net]
}
foreach endpoint $endpoints {
  lassign $endpoint name terminal net
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 98 "eco change: no cell $name to connect"
  }
  set iterm [$inst findITerm $terminal]
  $iterm disconnect
  $iterm connect [change_net $net]
}
puts "eco change: [llength $added] cells added, [llength $endpoints] kept pins moved to new nets, $unused old cells left without loads"

# =============================================================================
# Placement of the new cells
# =============================================================================

# centre of a cell
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Each new cell starts at the mean centre of the placed cells it connects
# to. A cell that meets only other new cells takes their mean in a later
# round, once they have a place. Nets of more than 12 pins, such as the root
# of the synchronized reset, spread over the whole core and say nothing of
# where a cell belongs, so they count only for a cell that has no other net.
set fanout_limit 12
set placed [dict create]
for {set round 0} {$round < 8 && [dict size $placed] < [llength $added]} {incr round} {
  foreach inst $added {
    if {[dict exists $placed [$inst getName]]} continue
    set sum_x 0
    set sum_y 0
    set count 0
    set local {}
    set wide {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
      if {[llength [$net getITerms]] > $fanout_limit} {
        lappend wide $net
      } else {
        lappend local $net
      }
    }
    if {![llength $local]} {
      set local $wide
    }
    foreach net $local {
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        set neighbour_name [$neighbour getName]
        if {[lsearch -exact $added $neighbour] >= 0 && ![dict exists $placed $neighbour_name]} continue
        lassign [centre $neighbour] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count == 0} continue
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
}
if {[dict size $placed] < [llength $added]} {
  utl::error FLW 99 "eco change: [expr {[llength $added] - [dict size $placed]}] new cells have no placed neighbour"
}

# A new cell that reads a kept net reads instead the copy of that net,
# behind the buffers or inverter pairs that repair has put into it, whose
# driver is nearest to the cell. All copies carry the same value, and the root of a buffered net,
# such as the synchronized reset, would otherwise take loads from across the
# core.
proc buffered_copies {net} {
  set copies [list $net]
  set queue [list [list $net 0]]
  set seen [dict create [$net getName] 1]
  for {set index 0} {$index < [llength $queue]} {incr index} {
    lassign [lindex $queue $index] current inverted
    foreach iterm [$current getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set through $inverted
      } elseif {[string match INV* $master]} {
        set through [expr {!$inverted}]
      } else {
        continue
      }
      foreach output [$inst getITerms] {
        set copy [$output getNet]
        if {[$output getIoType] ne "OUTPUT" || $copy eq "NULL" || [dict exists $seen [$copy getName]]} continue
        dict set seen [$copy getName] 1
        lappend queue [list $copy $through]
        if {!$through} {
          lappend copies $copy
        }
      }
    }
  }
  return $copies
}

proc driver_centre {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [centre [$iterm getInst]]
    }
  }
  return {}
}

set moved_reads 0
foreach inst $added {
  lassign [centre $inst] x y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} continue
    if {[llength [$net getBTerms]]} continue
    set best $net
    set best_distance -1
    foreach copy [buffered_copies $net] {
      set place [driver_centre $copy]
      if {![llength $place]} continue
      set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $copy
        set best_distance $distance
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      incr moved_reads
    }
  }
}
puts "eco change: $moved_reads pins read a nearer buffered copy of their net"

# Rounds in which every new cell moves to the mean centre of all its
# neighbours, new ones included, draw chains of new cells together.
for {set round 0} {$round < 4} {incr round} {
  foreach inst $added {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
      if {[llength [$net getITerms]] > $fanout_limit} continue
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} continue
        lassign [centre [$other getInst]] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    }
  }
}

# only the new cells move in legalization
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0
foreach inst $added {
  lassign [centre $inst] x y
  puts "eco change: placed [$inst getName] ([[$inst getMaster] getName]) at [expr {$x / 1000.0}] [expr {$y / 1000.0}] um"
}

# =============================================================================
# Routing of the touched nets
# =============================================================================

set reroute [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set reroute $name $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] ne [$inst getLocation]} {
    incr moved
  }
}
if {$moved > 0} {
  utl::error FLW 100 "eco change: $moved start cells moved in legalization"
}
foreach net [dict values $reroute] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco change: [dict size $reroute] nets to route again"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_3_change_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/5_3_change_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

puts "eco change: done in [expr {[clock seconds] - $started}] s"
write_db $change_out
