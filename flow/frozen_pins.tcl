# -----------------------------------------------------------------------------
# frozen_pins.tcl : pins put back where release 1.0 froze them
# -----------------------------------------------------------------------------
# The pin placer follows the cells, so its result moves with the netlist.
# The NIC top is built against release 1.0's pins, so each signal pin is put
# back on the layer and rectangle of flow/frozen_pins.tsv after the placer,
# and a pin missing from either side stops the flow.

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

set frozen [dict create]
set table [open $::env(RMC_FLOW)/frozen_pins.tsv]
foreach line [split [read $table] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign [split $line "\t"] name layer x1 y1 x2 y2
  dict set frozen $name [list $layer $x1 $y1 $x2 $y2]
}
close $table

set moved 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] isSpecial]} continue
  if {![dict exists $frozen $name]} {
    utl::error FLW 60 "frozen pins: $name is not in the table"
  }
  lassign [dict get $frozen $name] layer x1 y1 x2 y2
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
  $bpin setPlacementStatus FIRM
  dict unset frozen $name
  incr moved
}
if {[dict size $frozen]} {
  utl::error FLW 61 "frozen pins: [dict size $frozen] pins of the table are not in the design, such as [lindex [dict keys $frozen] 0]"
}
puts "frozen pins: $moved pins put back"

# The pin placement step writes its database before this hook runs, so the
# database is written again with the pins put back.
write_db $::env(RESULTS_DIR)/3_2_place_iop.odb
