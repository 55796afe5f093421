# -----------------------------------------------------------------------------
# eco_spares.tcl : metal-only change carried by the spare cells
# -----------------------------------------------------------------------------
# The spare change file (scripts/spare_patch.py) names gates of the spare
# types and the new registers, with their nets. Each is carried by a spare
# cell found in the database, the registers by the two flip-flops of the
# named group, the gates by that group first and then by the nearest other
# groups. No cell is added, removed, moved or resized, and no tie or fill
# cell changes: only pins are reconnected, and the nets whose pins changed
# are routed again.

set spares_file $::env(RMC_SPARES_FILE)
set home_group  $::env(RMC_SPARES_GROUP)
set started     [clock seconds]

read_db $::env(RMC_CHANGE_IN)
set block [ord::get_db_block]
set db    [ord::get_db]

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

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set nets_before [$net getName] [net_pins $net]
}

# =============================================================================
# Spare change file
# =============================================================================

set handle [open $spares_file]
set lines [split [string trim [read $handle]] \n]
close $handle

set gates {}
set registers {}
set pins [dict create]
set endpoints {}
set nets [dict create]
foreach line $lines {
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    gate     { lappend gates [lrange $fields 1 2] }
    register { lappend registers [lindex $fields 1] }
    pin      { dict lappend pins [lindex $fields 1] [lrange $fields 2 3] }
    endpoint { lappend endpoints [lrange $fields 1 3] }
    net      { dict set nets [lindex $fields 1] [lrange $fields 2 end] }
    default  { utl::error FLW 110 "eco spares: unread line in $spares_file: $line" }
  }
}

# =============================================================================
# Spare cells, found by their tie
# =============================================================================

# A spare is a do-not-touch cell whose data inputs all sit on the net of a
# tie-low cell. The flip-flops keep their clock, scan input and scan enable.
set spare_groups [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match TIELO* $master]} continue
  set tie_net [[lindex [$inst getITerms] 0] getNet]
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set tie_net [$iterm getNet]
    }
  }
  if {$tie_net eq "NULL"} continue
  set members {}
  foreach load [$tie_net getITerms] {
    set spare [$load getInst]
    if {$spare eq $inst || ![$spare isDoNotTouch] || [lsearch -exact $members $spare] >= 0} continue
    set free 1
    foreach input [$spare getITerms] {
      if {[$input getIoType] ne "INPUT" || [[$input getMTerm] getSigType] ne "SIGNAL"} continue
      if {[lsearch -exact {CLK SE SI} [[$input getMTerm] getName]] >= 0} continue
      if {[$input getNet] ne $tie_net} { set free 0 }
    }
    if {$free} { lappend members $spare }
  }
  # A group (spare_<unit>) has one tie for each kind of cell, and its
  # members are those of all its ties.
  if {[llength $members]} {
    set group [$inst getName]
    regexp {^(spare_[a-z_]+)\.} $group -> group
    regsub {_tie$} $group {} group
    set known [expr {[dict exists $spare_groups $group] ? [lindex [dict get $spare_groups $group] 1] : {}}]
    dict set spare_groups $group [list $tie_net [concat $known $members]]
  }
}
if {![dict size $spare_groups]} {
  utl::error FLW 111 "eco spares: the database holds no spare cells"
}

set home ""
foreach tie [dict keys $spare_groups] {
  if {$tie eq $home_group} { set home $tie }
}
if {$home eq ""} {
  utl::error FLW 112 "eco spares: no spare group $home_group"
}

# groups by distance of their centres from the home group's
proc group_centre {members} {
  set x 0
  set y 0
  foreach inst $members {
    lassign [centre $inst] cx cy
    incr x $cx
    incr y $cy
  }
  list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
}
lassign [group_centre [lindex [dict get $spare_groups $home] 1]] home_x home_y
set order {}
foreach tie [dict keys $spare_groups] {
  lassign [group_centre [lindex [dict get $spare_groups $tie] 1]] x y
  lappend order [list $tie [expr {abs($x - $home_x) + abs($y - $home_y)}]]
}
set order [lsort -integer -index 1 $order]
foreach entry $order {
  lassign $entry tie distance
  set count [llength [lindex [dict get $spare_groups $tie] 1]]
  puts [format "eco spares: group %-24s %2d spares, %6.1f um from %s" $tie $count [expr {$distance / 1000.0}] $home]
}

# =============================================================================
# Flip-flops of the home group on an ungated clk_cfg leaf
# =============================================================================

# cells from a clock pin's net back to its root mux
proc clock_path {net} {
  set path {}
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return [list $path ""] }
    set name [$driver getName]
    lappend path "$name ([[$driver getMaster] getName])"
    if {[regexp {^u_clock_root\.u_(core|host|cfg)_mux\.u_cell$} $name -> root]} {
      return [list $path $root]
    }
    set next ""
    foreach pin {CLK A} {
      set input [$driver findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    if {$next eq ""} { return [list $path ""] }
    set net $next
  }
}

set home_flops {}
foreach inst [lindex [dict get $spare_groups $home] 1] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend home_flops $inst
  }
}
set home_flops [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $home_flops]
if {[llength $home_flops] < [llength $registers]} {
  utl::error FLW 113 "eco spares: [llength $registers] registers, but the group $home has [llength $home_flops] spare flip-flops"
}
foreach inst $home_flops {
  lassign [clock_path [[$inst findITerm CLK] getNet]] path root
  if {$root ne "cfg"} {
    utl::error FLW 114 "eco spares: [$inst getName] is not on the clk_cfg tree: $path"
  }
  foreach cell $path {
    if {[string match "* (ICG*" $cell]} {
      utl::error FLW 115 "eco spares: [$inst getName] is clocked behind a clock gate: $path"
    }
  }
  puts "eco spares: [$inst getName] on net [[[$inst findITerm CLK] getNet] getName], an ungated clk_cfg leaf through [llength $path] cells"
}

# =============================================================================
# Cells of the change
# =============================================================================

set carrier [dict create]
set used [dict create]
foreach register [lsort $registers] inst [lrange $home_flops 0 [expr {[llength $registers] - 1}]] {
  dict set carrier $register $inst
  dict set used [$inst getName] $register
}


# =============================================================================
# Nets of the change
# =============================================================================

# A gate that reads a buffered net reads the copy behind the repair buffers
# whose driver is nearest to it, since the root of the synchronized reset
# spreads over the whole core.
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

# the pin that an endpoint names; a port's endpoint is the input of its port buffer
proc endpoint_pin {name terminal} {
  global block
  if {$name eq ""} {
    set bterm [$block findBTerm $terminal]
    if {$bterm eq "NULL"} {
      utl::error FLW 117 "eco spares: no port $terminal"
    }
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        return [[$iterm getInst] findITerm A]
      }
    }
    utl::error FLW 118 "eco spares: port $terminal has no port buffer"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 119 "eco spares: no cell $name"
  }
  return [$inst findITerm $terminal]
}

# output nets of the new registers are the spare flip-flops' QN nets, which
# keep their scan load
set net_of [dict create]
foreach register $registers {
  set inst [dict get $carrier $register]
  foreach entry [dict get $pins $register] {
    lassign $entry terminal name
    if {$terminal eq "QN"} {
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        [$inst findITerm QN] connect $net
      }
      dict set net_of $name $net
    }
  }
}

# An endpoint's old net may be read some hold buffers ahead of the endpoint
# (RMC_SPARES_TAP: an endpoint and a number of buffers), where the change's
# gates and wire add the delay that those buffers gave. The buffers left
# behind keep their place and drive nothing.
proc tapped {net end} {
  set taps [expr {[info exists ::env(RMC_SPARES_TAP)] ? $::env(RMC_SPARES_TAP) : {}}]
  if {![dict exists $taps $end]} {
    return $net
  }
  for {set index 0} {$index < [dict get $taps $end]} {incr index} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [llength [$net getITerms]] != 2} {
      utl::error FLW 128 "eco spares: the old net of $end has no buffer of one load to tap at step [expr {$index + 1}]"
    }
    puts "eco spares: $end reads ahead of [$driver getName] ([[$driver getMaster] getName])"
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

proc change_net {name} {
  global block nets net_of
  if {[dict exists $net_of $name]} {
    return [dict get $net_of $name]
  }
  set entry [dict get $nets $name]
  switch -- [lindex $entry 0] {
    new {
      set net [odb::dbNet_create $block $name]
    }
    port {
      set net [[$block findBTerm [lindex $entry 1]] getNet]
    }
    old {
      set inst [$block findInst [lindex $entry 1]]
      if {$inst eq "NULL"} {
        utl::error FLW 120 "eco spares: no cell [lindex $entry 1] for $name"
      }
      set net [[$inst findITerm [lindex $entry 2]] getNet]
    }
    endpoint {
      set net [[endpoint_pin [lindex $entry 1] [lindex $entry 2]] getNet]
      set net [tapped $net [string trimleft "[lindex $entry 1]/[lindex $entry 2]" /]]
    }
    default {
      utl::error FLW 121 "eco spares: net $name of kind [lindex $entry 0] is not read"
    }
  }
  if {$net eq "NULL"} {
    utl::error FLW 122 "eco spares: $name leads to no net of the layout"
  }
  dict set net_of $name $net
  return $net
}

# resolve every net before any pin moves, so that an endpoint's old net is
# the one it had in the start database
foreach name [dict keys $nets] {
  if {[lindex [dict get $nets $name] 0] ne "clock"} {
    change_net $name
  }
}

# =============================================================================
# Gates of the change on the spares
# =============================================================================

# Points of the change's nets that are known before any gate has a spare:
# the drivers of old nets, the new registers' flip-flops and the cells of
# the endpoints.
set points [dict create]
foreach name [dict keys $nets] {
  if {[lsearch -exact {old endpoint port} [lindex [dict get $nets $name] 0]] < 0} continue
  set net [change_net $name]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      dict lappend points $name [centre [$iterm getInst]]
    }
  }
}
foreach register $registers {
  foreach entry [dict get $pins $register] {
    lassign $entry terminal name
    if {$terminal eq "D" || $terminal eq "QN"} {
      dict lappend points $name [centre [dict get $carrier $register]]
    }
  }
}
foreach endpoint $endpoints {
  lassign $endpoint name terminal net_name
  dict lappend points $net_name [centre [[endpoint_pin $name $terminal] getInst]]
}

# Gates that drive an endpoint or a new register go first, then those with
# the most known points. Each takes a free spare of its type in the home
# group while one is left, else the free spare nearest the mean of its
# known points, so that a gate on a path to a far endpoint does not add a
# detour.
proc gate_nets {name} {
  global pins
  set result {}
  foreach entry [dict get $pins $name] {
    lappend result [lindex $entry 1]
  }
  return $result
}
set drivers_of_ends {}
foreach register $registers {
  foreach entry [dict get $pins $register] {
    if {[lindex $entry 0] eq "D"} { lappend drivers_of_ends [lindex $entry 1] }
  }
}
foreach endpoint $endpoints {
  lappend drivers_of_ends [lindex $endpoint 2]
}

set needed [dict create]
set short [dict create]
set pending $gates
set home_members [lindex [dict get $spare_groups $home] 1]
while {[llength $pending]} {
  set best -1
  set best_score -1
  foreach gate $pending {
    set score 0
    foreach net [gate_nets [lindex $gate 0]] {
      if {[dict exists $points $net]} { incr score }
      if {[lsearch -exact $drivers_of_ends $net] >= 0} { incr score 100 }
    }
    if {$score > $best_score} {
      set best_score $score
      set best [lsearch -exact $pending $gate]
    }
  }
  lassign [lindex $pending $best] name type
  set pending [lreplace $pending $best $best]
  dict incr needed $type

  set sum_x 0
  set sum_y 0
  set count 0
  foreach net [gate_nets $name] {
    if {![dict exists $points $net]} continue
    foreach point [dict get $points $net] {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
      incr count
    }
  }
  set target [expr {$count ? [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] : [list $home_x $home_y]}]

  set found ""
  set found_distance -1
  foreach inst $home_members {
    if {[dict exists $used [$inst getName]] || [[$inst getMaster] getName] ne $type} continue
    set found $inst
    break
  }
  if {$found eq ""} {
    foreach tie [dict keys $spare_groups] {
      foreach inst [lindex [dict get $spare_groups $tie] 1] {
        if {[dict exists $used [$inst getName]] || [[$inst getMaster] getName] ne $type} continue
        lassign [centre $inst] x y
        set distance [expr {abs($x - [lindex $target 0]) + abs($y - [lindex $target 1])}]
        if {$found_distance < 0 || $distance < $found_distance} {
          set found $inst
          set found_distance $distance
        }
      }
    }
  }
  if {$found eq ""} {
    dict incr short $type
    continue
  }
  dict set carrier $name $found
  dict set used [$found getName] $name
  foreach net [gate_nets $name] {
    dict lappend points $net [centre $found]
  }
}

# cells needed against cells available, for each type
set available [dict create]
foreach tie [dict keys $spare_groups] {
  foreach inst [lindex [dict get $spare_groups $tie] 1] {
    dict incr available [[$inst getMaster] getName]
  }
}
foreach type [lsort [dict keys $needed]] {
  puts [format "eco spares: %-22s needed %2d, available %2d" $type [dict get $needed $type] [dict get $available $type]]
}
if {[dict size $short]} {
  utl::error FLW 116 "eco spares: the spare cells cannot carry the change, short of: $short"
}

# =============================================================================
# Reconnection
# =============================================================================

global_route -start_incremental

# The do-not-touch mark of a spare or port buffer is lifted for its
# reconnection and restored, as is that of a net that a pin leaves or
# joins, such as the tie net.
set untouched [dict create]
proc reconnect {iterm net} {
  global untouched
  foreach other [list [$iterm getNet] $net] {
    if {$other ne "NULL" && [$other isDoNotTouch]} {
      $other setDoNotTouch 0
      dict set untouched [$other getName] $other
    }
  }
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $kept
}

# the free spare of a type nearest the home group
proc free_spare {pattern purpose} {
  global order spare_groups used
  foreach entry $order {
    foreach inst [lindex [dict get $spare_groups [lindex $entry 0]] 1] {
      if {[dict exists $used [$inst getName]] || ![string match $pattern [[$inst getMaster] getName]]} continue
      dict set used [$inst getName] $purpose
      return $inst
    }
  }
  utl::error FLW 127 "eco spares: no free spare $pattern for $purpose"
}

# An old net that an inverter or buffer of the smallest sizes (xp) drives
# would break the slew limit with the change's wire and load on it (336 ps
# at SS against 320 on the net of strobe_low). The change reads instead a
# spare of the same function driven from that cell's input.
set relief [dict create]
set relief_count 0
proc relieved {net} {
  global relief relief_count carrier block
  if {[dict exists $relief [$net getName]]} {
    return [dict get $relief [$net getName]]
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || ![regexp {^(INV|BUF)xp} [[$driver getMaster] getName] -> kind]} {
    return $net
  }
  set source [[$driver findITerm A] getNet]
  set spare [free_spare "${kind}x2_*" "copy of [$net getName]"]
  set copy [odb::dbNet_create $block "[$net getName]_spare_copy"]
  $spare setDoNotTouch 0
  foreach pin [$spare getITerms] {
    if {[[$pin getMTerm] getSigType] ne "SIGNAL"} continue
    reconnect $pin [expr {[$pin getIoType] eq "INPUT" ? $source : $copy}]
  }
  $spare setDoNotTouch 1
  dict set carrier "copy_[incr relief_count]_[$net getName]" $spare
  dict set relief [$net getName] $copy
  puts "eco spares: [$spare getName] copies [$net getName] from [$source getName], since [$driver getName] is a [[$driver getMaster] getName]"
  return $copy
}

foreach name [dict keys $carrier] {
  set inst [dict get $carrier $name]
  $inst setDoNotTouch 0
  foreach entry [dict get $pins $name] {
    lassign $entry terminal net_name
    if {[lsearch -exact $registers $name] >= 0 && $terminal ne "D"} continue
    set net [change_net $net_name]
    set iterm [$inst findITerm $terminal]
    if {$iterm eq "NULL"} {
      utl::error FLW 123 "eco spares: [$inst getName] has no pin $terminal"
    }
    if {[$iterm getIoType] eq "INPUT" && [lindex [dict get $nets $net_name] 0] eq "old"} {
      set net [relieved $net]
    }
    if {[$iterm getIoType] eq "INPUT" && [dict exists $nets $net_name] && [llength [$net getITerms]] > 12} {
      lassign [centre $inst] x y
      set best_distance -1
      foreach copy [buffered_copies $net] {
        foreach driver [$copy getITerms] {
          if {[$driver getIoType] ne "OUTPUT"} continue
          lassign [centre [$driver getInst]] dx dy
          set distance [expr {abs($dx - $x) + abs($dy - $y)}]
          if {$best_distance < 0 || $distance < $best_distance} {
            set net $copy
            set best_distance $distance
          }
        }
      }
    }
    reconnect $iterm $net
  }
  $inst setDoNotTouch 1
  puts "eco spares: [$inst getName] ([[$inst getMaster] getName]) carries $name"
}

foreach endpoint $endpoints {
  lassign $endpoint name terminal net_name
  set iterm [endpoint_pin $name $terminal]
  set was [[$iterm getNet] getName]
  reconnect $iterm [change_net $net_name]
  puts "eco spares: [[$iterm getInst] getName]/$terminal moves from $was to [[change_net $net_name] getName]"
}

# =============================================================================
# Hold
# =============================================================================

# Hold on a short new path is met by a chain of spare buffers ahead of its
# end (RMC_SPARES_HOLD: an end and a number of buffers). An end is a new
# register's D, named by the register, a port, or a cell's pin. Each chain
# takes the free spare buffers nearest the home group, so that its wires
# add delay too.
set chains 0
foreach {end count} [expr {[info exists ::env(RMC_SPARES_HOLD)] ? $::env(RMC_SPARES_HOLD) : {}}] {
  lassign [split $end /] name terminal
  if {[dict exists $carrier $name]} {
    set iterm [[dict get $carrier $name] findITerm $terminal]
  } elseif {$terminal eq ""} {
    set iterm [endpoint_pin "" $name]
  } else {
    set iterm [endpoint_pin $name $terminal]
  }
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 125 "eco spares: hold end $end is no connected pin"
  }
  set net [$iterm getNet]
  for {set index 0} {$index < $count} {incr index} {
    set buffer [free_spare BUF* "hold $end"]
    set output [odb::dbNet_create $block "[lindex [split [lindex $gates 0 0] _] 0]_hold_net_$chains"]
    incr chains
    $buffer setDoNotTouch 0
    foreach pin [$buffer getITerms] {
      if {[[$pin getMTerm] getSigType] ne "SIGNAL"} continue
      if {[$pin getIoType] eq "INPUT"} {
        reconnect $pin $net
      } elseif {[$pin getIoType] eq "OUTPUT"} {
        reconnect $pin $output
      }
    }
    $buffer setDoNotTouch 1
    dict set carrier "hold_[expr {$chains - 1}]_$end" $buffer
    set net $output
  }
  reconnect $iterm $net
  puts "eco spares: $count spare buffers ahead of $end"
}

# paths of the change for its timing: into each new register, and through
# each endpoint's new net
set handle [open $::env(RMC_SPARES_PATHS) w]
foreach register [lsort $registers] {
  puts $handle "$register next state\t[[dict get $carrier $register] getName]/D\t"
}
foreach endpoint $endpoints {
  lassign $endpoint name terminal net_name
  set end [expr {$name eq "" ? $terminal : "$name/$terminal"}]
  puts $handle "$end\t$end\t[[change_net $net_name] getName]"
}
close $handle

foreach net [dict values $untouched] {
  $net setDoNotTouch 1
}

# =============================================================================
# Checks of the base layers
# =============================================================================

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    lappend changed "$name added"
  } elseif {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    lappend changed "$name changed"
  }
}
if {[$block getInsts] ne "" && [llength [$block getInsts]] != [dict size $cells_before]} {
  lappend changed "[expr {[dict size $cells_before] - [llength [$block getInsts]]}] cells removed"
}
if {[llength $changed]} {
  utl::error FLW 124 "eco spares: the base layers changed: [lrange $changed 0 9]"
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
foreach net [dict values $reroute] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco spares: [dict size $reroute] nets to route again: [lsort [dict keys $reroute]]"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_3_spares_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/5_3_spares_antennas.log
global_connect

# what the router changed besides the touched nets
set handle [open $::env(RMC_SPARES_REPORT) w]
puts $handle "# spare cells used by the change: carrier, type, function"
foreach name [lsort [dict keys $carrier]] {
  set inst [dict get $carrier $name]
  puts $handle [format "%s\t%s\t%s" [$inst getName] [[$inst getMaster] getName] $name]
}
puts $handle "# nets routed again"
foreach name [lsort [dict keys $reroute]] {
  puts $handle "net\t$name"
}
close $handle

puts "eco spares: done in [expr {[clock seconds] - $started}] s"
write_db $::env(RMC_CHANGE_ODB)
