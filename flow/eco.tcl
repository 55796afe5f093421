# -----------------------------------------------------------------------------
# eco.tcl : last timing and electrical repairs on the routed slice
# -----------------------------------------------------------------------------
# Reads the routed database and the results of flow/eco_timing.tcl at the
# slow and the fast corner. When these show nothing to fix, the routed
# database is copied unchanged. Otherwise the misses are repaired in place,
# only the new and resized cells are legalized and only the nets whose pins
# changed are routed again.

set eco_dir  $::env(RMC_ECO_DIR)
set eco_in   $::env(RESULTS_DIR)/5_route.odb
set eco_out  $::env(RMC_ECO_ODB)
set started  [clock seconds]

# The stage acts on slack below these floors in its own timing (ps). On the
# routed layout of run F3 that timing read 5.1 to 6.3 ps less hold slack than
# sign-off in both modes and at both corners, and 6.6 ps less setup slack in
# the func mode at SS, so a hold floor of -5 ps stands for sign-off's zero
# and a setup floor of 0 is on the safe side. In the shift mode and at FF it
# read up to 7.3 ps more setup slack than sign-off, where 240 ps and more
# are left. The repairs aim above zero in the same timing.
set setup_floor  0.0
set hold_floor   -5.0
set setup_margin 2.0
set hold_margin  2.0
foreach name {setup_floor hold_floor setup_margin hold_margin} {
  set variable RMC_ECO_[string toupper $name]
  if {[info exists ::env($variable)]} {
    set $name $::env($variable)
  }
}

# =============================================================================
# Misses before the repair
# =============================================================================

set misses {}
foreach corner {slow fast} {
  set result $eco_dir/before_$corner.tsv
  if {![file exists $result]} {
    utl::error FLW 80 "eco: no timing result $result"
  }
  set lines [split [string trim [read [set handle [open $result]]]] \n]
  close $handle
  if {[llength $lines] != 2} {
    utl::error FLW 81 "eco: $result holds [llength $lines] lines, not one for each mode"
  }
  foreach line $lines {
    if {[scan $line "%s %s %f %f %d %d %d" mode where setup hold slew load fanout] != 7} {
      utl::error FLW 82 "eco: unreadable line in $result: $line"
    }
    if {$setup < $setup_floor} { lappend misses "setup $mode $where $setup ps" }
    if {$hold < $hold_floor}   { lappend misses "hold $mode $where $hold ps" }
    if {$slew + $load + $fanout > 0} {
      lappend misses "limits $where: slew $slew, capacitance $load, fanout $fanout"
    }
  }
}

if {![llength $misses]} {
  file copy -force $eco_in $eco_out
  puts "eco: nothing to fix, the database is a copy of [file tail $eco_in]"
  exit
}
foreach miss $misses {
  puts "eco: to fix: $miss"
}

# =============================================================================
# Design and parasitics
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(RMC_FLOW)/reload_sdc.tcl
source $::env(RMC_FLOW)/shift_hold.tcl

# The file of the slow corner's timing, from the same database.
foreach scene {slow fast shift_slow shift_fast} {
  read_spef -corner $scene $eco_dir/before.spef
}
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2

# =============================================================================
# Snapshot of cells and nets
# =============================================================================

set block [ord::get_db_block]

# pins of a net, by instance and terminal name
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set nets_before [$net getName] [net_pins $net]
}

# standard-cell area in um2, fillers and decaps aside
proc cell_area {block} {
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match {FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]]} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight] / $units / $units}]
  }
  format %.1f $area
}
set area_before [cell_area $block]

# =============================================================================
# Repair
# =============================================================================

source $::env(RMC_FLOW)/keep_port_buffers.tcl
remove_fillers
global_route -start_incremental

repair_design
repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_placing_again
repair_timing -hold -hold_margin $hold_margin -skip_cell_moves -skip_placing_again

# =============================================================================
# Legalize the new and resized cells
# =============================================================================

set changed_cells {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed_cells $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# =============================================================================
# Route the changed nets again
# =============================================================================

# A net is routed again when its pins changed, or when one of its cells is
# new, resized or moved. Its old wire goes first.
set reroute [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set reroute $name $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 1] eq [$inst getLocation]
      && $inst ni $changed_cells} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set reroute [$net getName] $net
    }
  }
}
foreach net [dict values $reroute] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $changed_cells] cells new or resized, [dict size $reroute] nets to route again"

global_route -end_incremental
set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

# =============================================================================
# Fill, supplies and timing after the repair
# =============================================================================

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $eco_dir/repaired.spef
foreach scene {slow fast shift_slow shift_fast} {
  read_spef -corner $scene $eco_dir/repaired.spef
}
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
puts "eco: slew [sta::max_slew_violation_count], capacitance [sta::max_capacitance_violation_count], fanout [sta::max_fanout_violation_count] violations"

puts "eco: standard-cell area [cell_area $block] um2, [format %.1f $area_before] before"
puts "eco: repaired in [expr {[clock seconds] - $started}] s"
write_db $eco_out
