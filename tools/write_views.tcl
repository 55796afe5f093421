# -----------------------------------------------------------------------------
# write_views.tcl : abstract and netlist of the routed slice
# -----------------------------------------------------------------------------

set_thread_count $::env(VIEWS_THREADS)
read_db $::env(VIEWS_DB)
set stem $::env(VIEWS_STEM)

# abstract
write_abstract_lef -bloat_occupied_layers $stem.lef

# netlist
# Taps, fillers and decaps have no signal pin, so the top's timing never
# sees them and they are left out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $stem.v
