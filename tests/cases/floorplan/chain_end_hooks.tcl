# -----------------------------------------------------------------------------
# chain_end_hooks.tcl : scan hooks keep chain ends off first stages
# -----------------------------------------------------------------------------

read_db $::env(CHAIN_TEST_ODB)
set block [ord::get_db_block]
set flow  $::env(CHAIN_TEST_FLOW)
set failed 0

proc chain_end {block chain} {
  set driver [[$block findInst "scan_out_driver_$chain"] findITerm A]
  foreach iterm [[$driver getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# =============================================================================
# Stitching
# =============================================================================

# All scan cells but one in 50 are renamed as synchronizer first stages, so
# that nearly every chain would end on one in the stitched order. The
# stitching must move a kept cell to each end.
set kept {}
set count 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  if {$count % 50 == 0} {
    dict set kept [$inst getName] 1
  } else {
    $inst rename "u_chain_test_$count.stage1\\\[0\\\]\$_DFF_P_"
  }
  incr count
}
puts "chain_end_hooks: $count scan cells, [dict size $kept] kept as they were"

source $flow/scan_stitch.tcl

for {set chain 0} {$chain < 16} {incr chain} {
  set end [chain_end $block $chain]
  if {$end eq "NULL"} {
    puts "chain_end_hooks: chain $chain has no end cell"
    set failed 1
  } elseif {![dict exists $kept [$end getName]]} {
    puts "chain_end_hooks: chain $chain ends on [$end getName], a first stage"
    set failed 1
  }
}

# =============================================================================
# Reorder
# =============================================================================

# The end of chain 0 is renamed as a first stage, and the reorder must stop.
set end [chain_end $block 0]
$end rename "u_chain_test_end.stage1\\\[1\\\]\$_DFF_P_"
if {[catch {source $flow/scan_reorder.tcl} message]} {
  puts "chain_end_hooks: the reorder stopped with $message"
  if {![string match *FLW-0072* $message]} {
    set failed 1
  }
} else {
  puts "chain_end_hooks: the reorder kept a first stage at the end of chain 0"
  set failed 1
}

if {$failed} {
  puts "chain_end_hooks FAIL"
  exit 1
}
puts "chain_end_hooks PASS"
