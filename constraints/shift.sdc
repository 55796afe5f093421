# -----------------------------------------------------------------------------
# shift.sdc : scan shift mode constraints of the cache slice
# -----------------------------------------------------------------------------
# Times in ps, loads in fF.

source /opt/signoff/sdc.tcl

# =============================================================================
# Mode
# =============================================================================

# Shift mode: the three root muxes pass clk_scan, the domain resets follow
# their pins and every scan cell loads its scan input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds every reset pin released while it shifts.
set_case_analysis 1 [get_ports {rst_core_n rst_host_n rst_cfg_n}]

# =============================================================================
# Clocks
# =============================================================================

set scan_period 10000.0

# clk_scan
create_clock -name clk_scan -period $scan_period [get_ports clk_scan]
set_clock_uncertainty -setup 300.0 [get_clocks clk_scan]
set_clock_uncertainty -hold    8.0 [get_clocks clk_scan]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# =============================================================================
# Variation
# =============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they take a 10% derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128}]

# =============================================================================
# Drivers and loads
# =============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# Fanout limit of the RMC Slice Specification, section 11.7: the repair
# buffer BUFx3 at SS reaches the Liberty's 320 ps slew limit at 66 fF, and a
# typical sink of the block takes 1.44 fF of pin and wire, so no net drives
# more than 46 pins. Clock nets and the spare groups' tie cells count alike.
set_max_fanout 46 [current_design]

# =============================================================================
# clk_scan interfaces
# =============================================================================

# The tester strobes every pin at 40% of the shift period, so the scan ports
# and the functional ports all take the scan budget.
set outside [at_mean_arrival clk_scan]
set tester_in  [get_ports -filter "direction == input && name !~ clk_* && name !~ rst_* && name !~ scan_mode && name !~ scan_en" *]
set tester_out [get_ports -filter "direction == output && name != cfg_aclk" *]
set_input_delay  {*}$outside -max 4000.0 $tester_in
set_input_delay  {*}$outside -min    0.0 $tester_in
set_output_delay {*}$outside -max 4000.0 $tester_out
set_output_delay {*}$outside -min    0.0 $tester_out

# cfg_aclk carries clk_scan itself in this mode, straight from the cfg root
# mux and about 150 ps ahead of the mean register clock, so it is no data
# that the tester strobes. It is bounded from the clock pin, like an
# asynchronous output, and has no hold check.
set_max_delay -ignore_clock_latency 4000.0 -from [get_ports clk_scan] -to [get_ports cfg_aclk]
set_false_path -hold -to [get_ports cfg_aclk]
