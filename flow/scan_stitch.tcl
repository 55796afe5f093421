# -----------------------------------------------------------------------------
# scan_stitch.tcl : scan chains by clock domain and location
# -----------------------------------------------------------------------------
# The 16 chains are shared out over the core, host and cfg clock roots by
# their scan cell counts, so that no chain changes clock tree and no lockup
# latch is needed. Each domain is cut into vertical strips, one a chain, and
# each strip is walked up and down in bands so that chain wires stay short.

set block [ord::get_db_block]
set db    [ord::get_db]
set chains 16

# =============================================================================
# Scan cells by clock root
# =============================================================================

# walk from a clock pin back through clock gates and buffers to a root mux
proc clock_root {net} {
  global root_of
  if {[info exists root_of($net)]} {
    return $root_of($net)
  }
  set root ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[regexp {^u_clock_root\.u_(core|host|cfg)_mux\.u_cell$} $name -> root]} break
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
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

# First stages of the two-flop synchronizers, by register name: stage1 in
# the flat name, with a bit index where the synchronizer is wider than one.
proc first_stage {inst} {
  regexp {\.stage1(\\?\[[0-9]+\\?\])?(\$|$)} [$inst getName]
}

# A spare flip-flop holds D low, so at a chain end it would hold scan_out
# constant in functional mode. It stays off the ends like a first stage.
proc spare_flop {inst} {
  string match spare_* [$inst getName]
}

# The database refuses to connect a do-not-touch cell, which every spare
# flip-flop is, or to take it off its do-not-touch tie net, so both flags
# are lifted for the connection alone.
proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set kept [$inst isDoNotTouch]
  set old_kept [expr {$old ne "NULL" && [$old isDoNotTouch]}]
  $inst setDoNotTouch 0
  if {$old_kept} {
    $old setDoNotTouch 0
  }
  $iterm connect $net
  if {$old_kept} {
    $old setDoNotTouch 1
  }
  $inst setDoNotTouch $kept
}

set cells [dict create core {} host {} cfg {}]
set first_stages 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  incr first_stages [first_stage $inst]
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root eq ""} {
    utl::error FLW 50 "scan stitch: no clock root found for [$inst getName]"
  }
  lassign [$inst getLocation] x y
  dict lappend cells $root [list $x $y $inst]
}
puts "scan stitch: $first_stages synchronizer first stages among the scan cells"

# =============================================================================
# Chains per domain
# =============================================================================

# One chain for each domain that has scan cells, then each further chain to
# the domain whose chains are longest, which keeps the longest chain short.
set share [dict create]
foreach root {core host cfg} {
  dict set share $root [expr {[llength [dict get $cells $root]] ? 1 : 0}]
}
set given [tcl::mathop::+ {*}[dict values $share]]
for {} {$given < $chains} {incr given} {
  set longest ""
  set length 0
  foreach root {core host cfg} {
    set count [dict get $share $root]
    if {$count && [llength [dict get $cells $root]] / double($count) > $length} {
      set length [expr {[llength [dict get $cells $root]] / double($count)}]
      set longest $root
    }
  }
  dict incr share $longest
}

# =============================================================================
# Stitching
# =============================================================================

set buffer [$db findMaster BUFx2_ASAP7_75t_R]
set chain 0
foreach root {core host cfg} {
  set count [dict get $share $root]
  if {$count == 0} continue
  set sorted [lsort -integer -index 0 [dict get $cells $root]]
  set size [expr {int(ceil([llength $sorted] / double($count)))}]
  for {set part 0} {$part < $count} {incr part} {
    set strip [lrange $sorted [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]

    # bands of about 40 cells across the strip, walked up and down
    set bands [expr {max(1, [llength $strip] / 40)}]
    set band_size [expr {int(ceil([llength $strip] / double($bands)))}]
    set order {}
    for {set band 0} {$band < $bands} {incr band} {
      set piece [lsort -integer -index 1 [lrange $strip [expr {$band * $band_size}] [expr {($band + 1) * $band_size - 1}]]]
      if {$band % 2} {
        set piece [lreverse $piece]
      }
      lappend order {*}[lmap entry $piece { lindex $entry 2 }]
    }

    # The chain end drives scan_out in every mode, so a synchronizer's first
    # stage there would reach a port, which the crossing check fails. The
    # last cell that is neither a first stage nor a spare is moved to the end
    # instead.
    set last [expr {[llength $order] - 1}]
    while {$last >= 0 && ([first_stage [lindex $order $last]] || [spare_flop [lindex $order $last]])} {
      incr last -1
    }
    if {$last < 0} {
      utl::error FLW 52 "scan stitch: chain $chain holds only synchronizer first stages and spare flip-flops"
    }
    if {$last < [llength $order] - 1} {
      set end [lindex $order $last]
      set order [lreplace $order $last $last]
      lappend order $end
      puts "scan stitch: chain $chain ends on [$end getName], off the synchronizer first stages and spares"
    }

    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set spares 0
    foreach inst $order {
      incr spares [spare_flop $inst]
      connect_pin $inst SI $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_chain_${chain}_[llength [$block getNets]]"]
        connect_pin $inst QN $net
      }
    }

    # the chain's last cell drives scan_out through a buffer, in place of the tie
    set out [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$out getITerms] {
      if {![$iterm isOutputSignal]} continue
      set tie [$iterm getInst]
      if {![string match TIE* [[$tie getMaster] getName]]} {
        utl::error FLW 51 "scan stitch: scan_out\[$chain\] is driven by [$tie getName], not by a tie cell"
      }
      odb::dbInst_destroy $tie
    }
    set driver [odb::dbInst_create $block $buffer "scan_out_driver_$chain"]
    [$driver findITerm A] connect $net
    [$driver findITerm Y] connect $out
    puts "scan stitch: chain $chain on clk_$root, [llength $order] cells, $spares of them spare"
    incr chain
  }
}
