# -----------------------------------------------------------------------------
# keep_port_buffers.tcl : the buffer behind each input port is kept
# -----------------------------------------------------------------------------
# Every input port drives one buffer next to its pin. Timing repair may take
# such a buffer out to gain its delay, as it did on rsp_ready after the clock
# tree, and the port would then meet the logic directly. Sourced before each
# repair, so that a buffer that repair put there in an earlier stage is kept
# too.

foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set loads [$net getITerms]
  if {[llength $loads] != 1} continue
  set inst [[lindex $loads 0] getInst]
  if {[string match BUF* [[$inst getMaster] getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
