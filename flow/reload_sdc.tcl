# -----------------------------------------------------------------------------
# reload_sdc.tcl : constraints read again behind the tree
# -----------------------------------------------------------------------------

# A saved stage keeps its constraints as written out, without the reference
# pins that the port budgets take from the tree. They are read again from
# the source.
set ::clock_tree_built 1
read_sdc $::env(RMC_SDC)
