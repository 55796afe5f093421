# -----------------------------------------------------------------------------
# extract_routed.tcl : sign-off's extraction inside an ECO session
# -----------------------------------------------------------------------------
# extract_routed STEM writes the session's layout to STEM.def, extracts it
# in OpenROAD by flow/extract.tcl into STEM.spef and reads that file. The
# router's own extraction read 8.0% more net capacitance than sign-off's on
# release 1.2's layout, and 8.7 ps less setup at SS (run record 009).

proc extract_routed {stem} {
  write_def $stem.def
  set ::env(RMC_EXTRACT_DEF)  $stem.def
  set ::env(RMC_EXTRACT_SPEF) $stem.spef
  file delete -force $stem.spef
  if {[catch {exec openroad -no_splash -no_init -threads $::env(NUM_CORES) \
                -exit $::env(RMC_FLOW)/extract.tcl > $stem.extract.log 2>@1} message]} {
    utl::error FLW 90 "extract: OpenROAD failed on $stem.def ($message); see $stem.extract.log"
  }
  if {![file exists $stem.spef]} {
    utl::error FLW 91 "extract: no parasitics in $stem.spef; see $stem.extract.log"
  }
  file delete $stem.def
  read_spef $stem.spef
}
