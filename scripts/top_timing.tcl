# -----------------------------------------------------------------------------
# top_timing.tcl : port slacks of the slice as the NIC top sees them
# -----------------------------------------------------------------------------

set check views_compare

proc fail {message} {
  global check
  puts "$check FAIL $message"
  exit 1
}

foreach name {TOP_CORNER TOP_VERILOG TOP_LEFS TOP_LIBS TOP_MODEL TOP_ARRIVALS TOP_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "cannot run: $name is not set"
  }
}
foreach file [concat $::env(TOP_VERILOG) $::env(TOP_LEFS) $::env(TOP_LIBS) $::env(TOP_MODEL) $::env(TOP_ARRIVALS)] {
  if {![file isfile $file]} {
    fail "cannot run: $file is missing"
  }
}

set_thread_count [expr {[info exists ::env(TOP_THREADS)] ? $::env(TOP_THREADS) : 4}]

# =============================================================================
# Top with the slice as a black box
# =============================================================================

foreach lef $::env(TOP_LEFS) {
  read_lef $lef
}
foreach lib $::env(TOP_LIBS) {
  read_liberty $lib
}
read_liberty $::env(TOP_MODEL)
read_verilog $::env(TOP_VERILOG)
link_design rmc_top

set model_cell [get_lib_cells -quiet */rmc_slice]
if {[llength $model_cell] != 1} {
  fail "cannot run: no rmc_slice cell in $::env(TOP_MODEL)"
}

# =============================================================================
# Outside clock arrivals
# =============================================================================

# The top's port registers and the AXI4-Lite master are clocked where the
# block's budgets count from: the block's reference register of each clock,
# late for setup and early for hold, and cfg_aclk at the slice's pin.
set handle [open $::env(TOP_ARRIVALS)]
foreach line [split [read $handle] \n] {
  switch -- [lindex [split $line \t] 0] {
    clock {
      lassign [split $line \t] kind clock late early mean
      if {![string is double -strict $late] || ![string is double -strict $early]} {
        fail "cannot run: unparsed arrival line '$line'"
      }
      set arrival_late($clock)  $late
      set arrival_early($clock) $early
    }
    period {
      lassign [split $line \t] kind clock period
      if {![string is double -strict $period] || $period <= 0} {
        fail "cannot run: unparsed period line '$line'"
      }
      set block_period($clock) $period
    }
  }
}
close $handle
foreach clock {clk_core clk_host cfg_aclk} {
  if {![info exists arrival_late($clock)]} {
    fail "cannot run: no arrival of $clock in $::env(TOP_ARRIVALS)"
  }
  if {![info exists block_period($clock)]} {
    fail "cannot run: no period of $clock in $::env(TOP_ARRIVALS)"
  }
}

# =============================================================================
# Clocks
# =============================================================================

# The periods are those of the block's run, so that a grade is timed at
# its own clocks on both sides. Setup uncertainty is 3% of each period.
set core_period $block_period(clk_core)
set host_period $block_period(clk_host)
set cfg_period  $block_period(cfg_aclk)

create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks clk_core]
set_clock_uncertainty -hold  8.0 [get_clocks clk_core]

create_clock -name clk_host -period $host_period [get_ports clk_host]
set_clock_uncertainty -setup [expr {0.03 * $host_period}] [get_clocks clk_host]
set_clock_uncertainty -hold  8.0 [get_clocks clk_host]

# The model times the AXI4-Lite pins against clk_core, whose rising edges
# include those of the divided clock. Its checks hold none of the divided
# clock's uncertainty, so the master's clock, a virtual clock at half the
# rate, takes it both ways.
create_clock -name cfg_aclk -period $cfg_period
set_clock_uncertainty -from [get_clocks clk_core] -to [get_clocks cfg_aclk] -setup [expr {0.03 * $cfg_period}]
set_clock_uncertainty -from [get_clocks clk_core] -to [get_clocks cfg_aclk] -hold  8.0
set_clock_uncertainty -from [get_clocks cfg_aclk] -to [get_clocks clk_core] -setup [expr {0.03 * $cfg_period}]
set_clock_uncertainty -from [get_clocks cfg_aclk] -to [get_clocks clk_core] -hold  8.0

set_propagated_clock [get_clocks {clk_core clk_host}]

# The two link clocks are asynchronous, and no path between them leaves the
# slice, whose model holds no crossing arc.
set_clock_groups -asynchronous -group {clk_core cfg_aclk} -group clk_host

# =============================================================================
# Variation
# =============================================================================

# The same OCV as the block's. The model's delay arcs are nominal and take
# it here, while its setup and hold values already hold the block's own.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# =============================================================================
# Drivers and loads
# =============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# =============================================================================
# Port budgets
# =============================================================================

# $(budget_in clock budget ports), $(budget_out clock budget ports): port
# delays of one interface, counted from the outside registers
proc budget_in {clock budget ports} {
  global arrival_late arrival_early
  set_input_delay -clock $clock -max [expr {$arrival_late($clock) + $budget}] $ports
  set_input_delay -clock $clock -min $arrival_early($clock) $ports
}
proc budget_out {clock budget ports} {
  global arrival_late arrival_early
  set_output_delay -clock $clock -max [expr {$budget - $arrival_late($clock)}] $ports
  set_output_delay -clock $clock -min [expr {-$arrival_early($clock)}] $ports
}

# request port, west
budget_in  clk_core 480.0 [get_ports -filter "direction == input" req_*]
budget_out clk_core 480.0 [get_ports -filter "direction == output" req_*]

# response port, east
budget_in  clk_core 530.0 [get_ports -filter "direction == input" rsp_*]
budget_out clk_core 530.0 [get_ports -filter "direction == output" rsp_*]

# host link, south
budget_in  clk_host 400.0 [get_ports -filter "direction == input" host_*]
budget_out clk_host 400.0 [get_ports -filter "direction == output" host_*]

# AXI4-Lite port, north
set axi_in  [get_ports -filter "direction == input" cfg_*]
set axi_out [get_ports -filter "direction == output && name != cfg_aclk" cfg_*]
budget_in  cfg_aclk 1070.0 $axi_in
budget_out cfg_aclk 1070.0 $axi_out

# The slice's AXI4-Lite registers run on the divided clock, every second
# clk_core edge, which the model's clk_core arcs do not show. Each path is
# given one divided period: two clk_core cycles counted at the slice for
# inputs, and at the launching slice edge for outputs.
set_multicycle_path 2 -setup -end   -from $axi_in
set_multicycle_path 1 -hold  -end   -from $axi_in
set_multicycle_path 2 -setup -start -to   $axi_out
set_multicycle_path 1 -hold  -start -to   $axi_out

# =============================================================================
# Port slacks
# =============================================================================

source [file join [file dirname [info script]] port_slacks.tcl]
set rows [port_slack_rows]

set handle [open $::env(TOP_OUT) w]
puts $handle "# top with [file tail $::env(TOP_MODEL)] at $::env(TOP_CORNER)"
foreach clock {clk_core clk_host cfg_aclk} {
  puts $handle [format "period\t%s\t%.3f" $clock [get_property [get_clocks $clock] period]]
}
puts $handle [join $rows \n]
close $handle
puts "$check top $::env(TOP_CORNER): [llength $rows] ports written to $::env(TOP_OUT)"
