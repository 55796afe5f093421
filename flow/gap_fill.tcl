# -----------------------------------------------------------------------------
# gap_fill.tcl : the middle gap's rows opened for fill
# -----------------------------------------------------------------------------
# The free sites of the rows in the macro row's middle gap are blocked, so
# that no logic lands next to the north port cells. Fill must still close
# their n-wells to the taps at the row ends, so the blockages are taken off
# before the fill cells go in.

set block [ord::get_db_block]
set gap_rows {}
foreach row [$block getRows] {
  if {[string match ROW_GAP_* [$row getName]]} {
    lappend gap_rows [$row getBBox]
  }
}

set opened 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach row $gap_rows {
    if {[$box yMin] >= [$row yMin] && [$box yMax] <= [$row yMax]
        && [$box xMin] >= [$row xMin] && [$box xMax] <= [$row xMax]} {
      odb::dbBlockage_destroy $blockage
      incr opened
      break
    }
  }
}
puts "gap fill: $opened blockages in the middle gap taken off for fill"
