# -----------------------------------------------------------------------------
# func.sdc : functional mode constraints of the cache slice
# -----------------------------------------------------------------------------
# Times in ps, loads in fF.

source /opt/signoff/sdc.tcl

# =============================================================================
# Mode
# =============================================================================

# Functional mode: the root muxes pass clk_core, clk_host and the divided
# clock, the reset synchronizers drive the domain resets and every scan cell
# loads its functional input. The layout flow reads this file with
# RMC_TEST_PINS_FREE set and leaves both pins free, so that it repairs the
# slew of the scan enable tree and the hold of the scan paths too.
if {![info exists ::env(RMC_TEST_PINS_FREE)]} {
  set_case_analysis 0 [get_ports scan_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# Outside test the tester clock and the scan inputs are held low.
set_case_analysis 0 [get_ports clk_scan]
set_case_analysis 0 [get_ports scan_in*]

# =============================================================================
# Clocks
# =============================================================================

# The 1,000 MHz grade times the same layout with RMC_CORE_PERIOD set to its
# clk_core period. Setup uncertainty is 3% of each period.
set core_period 1066.67
if {[info exists ::env(RMC_CORE_PERIOD)]} {
  set core_period $::env(RMC_CORE_PERIOD)
}
set host_period 1000.0
set cfg_period  [expr {2 * $core_period}]

# clk_core
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks clk_core]
set_clock_uncertainty -hold   8.0 [get_clocks clk_core]

# clk_host
create_clock -name clk_host -period $host_period [get_ports clk_host]
set_clock_uncertainty -setup 30.0 [get_clocks clk_host]
set_clock_uncertainty -hold   8.0 [get_clocks clk_host]

# clk_cfg is the divider output after the cfg root mux. It is created on the
# mux cell rather than on the divider register, because the clock tree builder
# fails on a generated clock at a register output.
set cfg_root [get_pins -of_objects [get_cells u_clock_root.u_cfg_mux.u_cell] -filter "direction == output"]
create_generated_clock -name clk_cfg -source [get_ports clk_core] -divide_by 2 $cfg_root
set_clock_uncertainty -setup [expr {0.03 * $cfg_period}] [get_clocks clk_cfg]
set_clock_uncertainty -hold   8.0 [get_clocks clk_cfg]

# cfg_aclk is clk_cfg forwarded to the AXI4-Lite master. It is a generated
# clock on the output port, so the AXI4-Lite port delays count from that pin.
create_generated_clock -name cfg_aclk -source $cfg_root -divide_by 1 [get_ports cfg_aclk]
set_clock_uncertainty -setup [expr {0.03 * $cfg_period}] [get_clocks cfg_aclk]
set_clock_uncertainty -hold   8.0 [get_clocks cfg_aclk]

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
# clk_core interfaces
# =============================================================================

# request port, west
set outside [at_mean_arrival clk_core]
set request_in  [get_ports -filter "direction == input" req_*]
set request_out [get_ports -filter "direction == output" req_*]
set_input_delay  {*}$outside -max 480.0 $request_in
set_input_delay  {*}$outside -min   0.0 $request_in
set_output_delay {*}$outside -max 480.0 $request_out
set_output_delay {*}$outside -min   0.0 $request_out

# response port, east
set response_in  [get_ports -filter "direction == input" rsp_*]
set response_out [get_ports -filter "direction == output" rsp_*]
set_input_delay  {*}$outside -max 530.0 $response_in
set_input_delay  {*}$outside -min   0.0 $response_in
set_output_delay {*}$outside -max 530.0 $response_out
set_output_delay {*}$outside -min   0.0 $response_out

# =============================================================================
# clk_host interfaces
# =============================================================================

# host link, south
set outside [at_mean_arrival clk_host]
set host_in  [get_ports -filter "direction == input" host_*]
set host_out [get_ports -filter "direction == output" host_*]
set_input_delay  {*}$outside -max 400.0 $host_in
set_input_delay  {*}$outside -min   0.0 $host_in
set_output_delay {*}$outside -max 400.0 $host_out
set_output_delay {*}$outside -min   0.0 $host_out

# =============================================================================
# cfg_aclk interfaces
# =============================================================================

# AXI4-Lite port, north
set outside [at_mean_arrival cfg_aclk]
set axi_in  [get_ports -filter "direction == input" cfg_*]
set axi_out [get_ports -filter "direction == output && name != cfg_aclk" cfg_*]
set_input_delay  {*}$outside -max 1070.0 $axi_in
set_input_delay  {*}$outside -min    0.0 $axi_in
set_output_delay {*}$outside -max 1070.0 $axi_out
set_output_delay {*}$outside -min    0.0 $axi_out

# =============================================================================
# Scan outputs
# =============================================================================

# The scan outputs follow the last cell of each chain, which in this mode
# holds functional data that nothing outside test reads. They keep the port
# budget, and their paths are false. No chain changes clock tree, so each
# output takes the budget against the clock of its chain: clk_host where
# the last cell is a host register, clk_core otherwise (the cfg chain's
# clock is derived from clk_core). Before the chains are stitched, every
# output counts against clk_core.
set scan_out [get_ports scan_out*]
set host_registers {}
foreach cell [all_registers -cells -clock clk_host] {
  lappend host_registers [get_full_name $cell]
}
set scan_out_host {}
set scan_out_core {}
foreach port $scan_out {
  # back from the port, whose net bears its name, through buffers and
  # inverters to the cell that drives it. Repair also takes clock inverters
  # (CKINVDC) and hold buffers (HB) as repeaters.
  set net [get_nets -quiet [get_full_name $port]]
  set last ""
  for {set step 0} {$step < 8 && [llength $net] == 1} {incr step} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} break
    set last [get_cells -of_objects $driver]
    if {![regexp {^(BUF|INV|CKINVDC|HB)[0-9x]} [get_property $last ref_name]]} break
    set net [get_nets -quiet -of_objects [get_pins -of_objects $last -filter "direction == input"]]
  }
  if {$last ne "" && [get_full_name $last] in $host_registers} {
    lappend scan_out_host $port
  } else {
    lappend scan_out_core $port
  }
}
foreach {clock ports} [list clk_core $scan_out_core clk_host $scan_out_host] {
  if {[llength $ports] == 0} continue
  set_output_delay {*}[at_mean_arrival $clock] -max 4000.0 $ports
  set_output_delay {*}[at_mean_arrival $clock] -min    0.0 $ports
}
set_false_path -to $scan_out

# =============================================================================
# Crossings between clk_core and clk_host
# =============================================================================

# The crossing FIFOs carry Gray pointers into two-flop synchronizers and read
# their entries only after the pointer has passed. Each crossing path is
# bounded to one clk_host period of data delay, so that the pointer bits stay
# within one destination cycle of each other, and has no hold check.
set_max_delay -ignore_clock_latency $host_period -from [get_clocks clk_core] -to [get_clocks clk_host]
set_max_delay -ignore_clock_latency $host_period -from [get_clocks clk_host] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_host]
set_false_path -hold -from [get_clocks clk_host] -to [get_clocks clk_core]

# =============================================================================
# Resets
# =============================================================================

# The reset pins assert asynchronously and are released through each domain's
# synchronizer, so they have no input delay. Each path from a reset pin is
# bounded to one period of the fastest clock, and has no hold check.
set reset_pins [get_ports {rst_core_n rst_host_n rst_cfg_n}]
set_max_delay -ignore_clock_latency $host_period -from $reset_pins
set_false_path -hold -from $reset_pins

# Each reset pin also forces outputs of its domain low through the clear of
# its synchronizer (req_ready, rsp_valid, five host outputs and every
# AXI4-Lite output), in this mode only that way, since the scan bypass is
# held off. The timer leaves clear arcs out unless they are enabled, so the
# bound above ends at the synchronizers' clear pins. The paths on to the
# outputs are timed with the arcs enabled against their own bound (RMC Slice
# Integration Notes, section 4). With the arcs enabled, the bound above would
# also cover them less the output budgets, which leaves -70 ps to the
# AXI4-Lite outputs.

# =============================================================================
# Layout flow
# =============================================================================

# With the test pins free, their trees are bounded like the scan ports of
# the shift mode, 40% of the shift period from the pin, without a hold check.
if {[info exists ::env(RMC_TEST_PINS_FREE)]} {
  set test_pins [get_ports {scan_en scan_mode}]
  set_input_delay {*}[at_mean_arrival clk_core] 0.0 $test_pins
  set_max_delay -ignore_clock_latency 4000.0 -from $test_pins
  set_false_path -hold -from $test_pins

  # The reset pins also reach the outputs of their domains through the
  # synchronizer clears, which the timer skips unless the clear arcs are
  # enabled. The flow times them, so that placement and repair keep those
  # paths short, each to 97% of the port clock's period less its output
  # budget, as the reset-clear check bounds them. With scan_mode free, the
  # scan bypass of the cfg reset synchronizer is live as well, and the same
  # bound covers rst_cfg_n through it. That path serves only the tester,
  # which holds the reset while it shifts.
  set ::sta_preset_clear_arcs_enabled 1
  set_max_delay -ignore_clock_latency [expr {0.97 * $core_period}] \
    -from [get_ports rst_core_n] -to [concat $request_out $response_out]
  set_max_delay -ignore_clock_latency [expr {0.97 * $host_period}] \
    -from [get_ports rst_host_n] -to $host_out
  set_max_delay -ignore_clock_latency [expr {0.97 * $cfg_period}] \
    -from [get_ports rst_cfg_n] -to $axi_out
}
