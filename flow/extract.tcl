# -----------------------------------------------------------------------------
# extract.tcl : parasitics of a routed layout as sign-off extracts them
# -----------------------------------------------------------------------------
# Runs in OpenROAD on a DEF of the layout. Sign-off reads the final DEF with
# the kit's LEFs, gives each cut layer the kit's via resistance and extracts
# with the platform's rules at their one model. The ECO stage times its
# layouts on the same extraction, so that its slacks are sign-off's (run
# record 009).
#
# Environment: RMC_EXTRACT_DEF, RMC_EXTRACT_SPEF, and the flow's TECH_LEF,
# SC_LEF, ADDITIONAL_LEFS, PLATFORM_DIR and RCX_RULES.

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RMC_EXTRACT_DEF)

# The platform gives the via resistances in kilo-ohms (set_layer_rc -via),
# and the extraction reads ohms from the technology's cut layers.
set tech [ord::get_db_tech]
set vias 0
set handle [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kohm]} {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      error "extract: the platform names a via layer $name that the LEF lacks"
    }
    $layer setResistance [expr {$kohm * 1000.0}]
    incr vias
  }
}
close $handle
if {$vias == 0} {
  error "extract: no via resistance in $::env(PLATFORM_DIR)/setRC.tcl"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RMC_EXTRACT_SPEF)
puts "extract: [llength [[ord::get_db_block] getNets]] nets, $vias via layers, written to $::env(RMC_EXTRACT_SPEF)"
