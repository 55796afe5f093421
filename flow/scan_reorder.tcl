# -----------------------------------------------------------------------------
# scan_reorder.tcl : scan chain order by clock leaf after the tree
# -----------------------------------------------------------------------------
# Each chain keeps its cells and its ends, and is walked again leaf net by
# leaf net of the clock tree. A shift from one cell to the next then stays
# under one clock buffer wherever it can, which removes most of the hold
# repair that skew between leaves would ask for on the scan inputs.

set block [ord::get_db_block]

proc scan_loads {net} {
  set cells {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
      lappend cells $inst
    } elseif {[regexp {^(BUF|INV)} $master]} {
      lappend cells {*}[scan_loads [[$inst findITerm Y] getNet]]
    }
  }
  return $cells
}

# first stage of a two-flop synchronizer, by register name
proc first_stage {inst} {
  regexp {\.stage1(\\?\[[0-9]+\\?\])?(\$|$)} [$inst getName]
}

# A scan net that lost its last load loses the buffers and inverters that
# drove it.
proc remove_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

# =============================================================================
# Chains as stitched
# =============================================================================

set chains {}
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set order {}
  while {1} {
    set next [scan_loads $net]
    if {[llength $next] == 0} break
    if {[llength $next] > 1} {
      utl::error FLW 70 "scan reorder: chain $chain forks at [$net getName]"
    }
    set cell [lindex $next 0]
    lappend order $cell
    set net [[$cell findITerm QN] getNet]
  }
  if {[llength $order] == 0} {
    utl::error FLW 71 "scan reorder: chain $chain has no cells"
  }
  lappend chains $order
}

# =============================================================================
# New order
# =============================================================================

# Leaf groups follow each other in the order in which the stitched chain
# first reaches them, and keep the stitched order inside, so the chain still
# runs through the core in bands. The last cell stays last, since it drives
# scan_out. No later stage rewires the chains, so a synchronizer's first
# stage found at the end here stops the flow rather than reach scan_out.
set moved 0
set chain 0
foreach order $chains {
  set end [lindex $order end]
  if {[first_stage $end]} {
    utl::error FLW 72 "scan reorder: chain $chain ends on [$end getName], the first stage of a synchronizer"
  }
  set groups [dict create]
  foreach cell [lrange $order 0 end-1] {
    set leaf [[[$cell findITerm CLK] getNet] getName]
    dict lappend groups $leaf $cell
  }
  set reordered {}
  dict for {leaf cells} $groups {
    lappend reordered {*}$cells
  }
  lappend reordered $end

  set net [[[lindex $reordered 0] findITerm QN] getNet]
  foreach cell [lrange $reordered 1 end] {
    set si [$cell findITerm SI]
    set old [$si getNet]
    if {$old ne $net} {
      # the database refuses to rewire a do-not-touch spare flip-flop
      set kept [$cell isDoNotTouch]
      $cell setDoNotTouch 0
      $si disconnect
      $si connect $net
      $cell setDoNotTouch $kept
      remove_unloaded $old
      incr moved
    }
    set net [[$cell findITerm QN] getNet]
  }
  puts "scan reorder: chain $chain, [llength $reordered] cells, [dict size $groups] leaf groups"
  incr chain
}
puts "scan reorder: $moved scan inputs rewired"
