# -----------------------------------------------------------------------------
# write_views_timing.tcl : timing model of the routed slice at one corner
# -----------------------------------------------------------------------------

set_thread_count $::env(VIEWS_THREADS)

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

# The port budgets follow the mean clock arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

# The arcs from a clock to an output come out nominal, with or without the
# derates above, while the setup and hold checks carry them. The top applies
# its own OCV to the slice (RMC Slice Integration Notes, section 1.2).
set model $::env(VIEWS_LIB)
write_timing_model -library_name [file rootname [file tail $model]] $model
