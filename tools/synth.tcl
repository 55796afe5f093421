# -----------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of the cache slice
# -----------------------------------------------------------------------------
# Run as: gatesyn tools/synth.tcl, with the variables that tools/flow.mk exports.

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "synth.tcl: $name is not set"
  }
  return [string trim $::env($name)]
}

set top      [setting SYNTH_TOP]
set out_dir  [setting SYNTH_OUT_DIR]
file mkdir $out_dir

# =============================================================================
# Libraries
# =============================================================================

set_thread_count [setting SYNTH_THREADS]

# Standard cells of the slow corner first, since the first file sets the
# units, then the macros.
read_liberty {*}[setting SYNTH_LIBS] {*}[setting SYNTH_MACRO_LIBS]
set_dont_use [setting SYNTH_DONT_USE]

read_lef [setting SYNTH_TECH_LEF]
foreach lef [setting SYNTH_CELL_LEFS] {
  read_lef $lef
}
flow_source [setting SYNTH_SET_RC]

# =============================================================================
# Design
# =============================================================================

read_rtl -top $top -ignore_assertions {*}[setting SYNTH_FILES]
set_flatten_separator .

# ties, port buffers and names that the layout steps expect
set_tie_cells -per_port -z_outputs
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_port_buffer BUFx2_ASAP7_75t_R
set_design_rules -keep_tap_names -same_polarity

# Every register of the source keeps its own flip-flop, so that the sign-off
# register check and the scan swap see the registers of the RTL.
set_register_policy keep
set_keep_registers
set_clock_gating -off

# The miss-file target arrays are flip-flops by design, up to 8,192 bits each.
set_memory_limit 65536

read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

# =============================================================================
# Synthesis
# =============================================================================

synthesize -effort high -stages $out_dir/stages

write_netlist $out_dir/$top.v
report_cell_usage > $out_dir/cells.rpt
report_estimate > $out_dir/estimate.rpt
report_checks -path_count 20 -digits 1 > $out_dir/paths.rpt
