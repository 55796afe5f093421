# -----------------------------------------------------------------------------
# write_netlist.tcl : placed netlists for the equivalence check
# -----------------------------------------------------------------------------
# Run by laypnr in the layout results folder. Taps carry no logic and have
# no Liberty function, so they are left out. The second netlist also lacks
# the scan outputs, which the source drives low and the chains drive now.
# Their port nets are do-not-touch, which the database keeps from losing a
# terminal, so the mark is taken off in this session first.

read_db 3_place.odb
set taps {TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_SL}
write_verilog -remove_cells $taps 3_place.v

foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    [$bterm getNet] setDoNotTouch 0
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells $taps 3_place_no_scan_out.v
