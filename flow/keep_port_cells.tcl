# -----------------------------------------------------------------------------
# keep_port_cells.tcl : every cell on a port's net is kept by repair
# -----------------------------------------------------------------------------
# The cells are found by their connection to the port, whatever their type,
# so an input behind an inverter (req_data[420] behind an INVx1) is kept as
# well as one behind a buffer. The flag is saved with the database, so the
# repairs that follow keep these cells too.

set kept 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
}
puts "keep port cells: $kept cells on port nets kept"
