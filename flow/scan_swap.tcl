# -----------------------------------------------------------------------------
# scan_swap.tcl : swap flip-flops for their scan twins
# -----------------------------------------------------------------------------
# Every flip-flop becomes the scan cell of the same drive and threshold,
# except the reset synchronizers, which are the only flip-flops with an
# asynchronous clear and have no scan twin. DFFHQN and SDFH both give QN, so
# the data path keeps its polarity, and the scan data inverts at each cell
# along the chain. SE goes to scan_en, and SI stays open until the chains are
# stitched.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set kept    {}
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9]+)_ASAP7_75t_(.+)$} $master -> edge drive vt]} {
    if {[regexp {^DFF} $master]} {
      lappend kept $name
    }
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    utl::error FLW 1 "scan swap: $master of $name has no scan twin"
  }

  # the scan cell takes the name and the D, CLK and QN nets of the flop
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename "${name}.swapped"
  set cell [odb::dbInst_create $block $twin $name]
  foreach pin {D CLK QN} {
    set net [dict get $nets $pin]
    if {$net ne "NULL"} {
      [$cell findITerm $pin] connect $net
    }
  }
  [$cell findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}

puts "scan swap: $swapped flip-flops swapped, [llength $kept] kept"
foreach name $kept {
  puts "scan swap: kept $name"
}
