# -----------------------------------------------------------------------------
# eco.tcl : last timing and electrical repairs on the routed slice
# -----------------------------------------------------------------------------
# Runs once for each corner, on the result of flow/eco_timing.tcl at that
# corner. When it shows nothing to fix, the database is copied unchanged.
# Otherwise the misses are repaired in place, only the new and resized cells
# are legalized and only the nets whose pins changed are routed again.
#
# Both corners are loaded, each mode and corner as a mode of its own whose
# constraints are read with it current, so that every port budget takes the
# reference pin of its own corner as in sign-off. With both corners in one
# mode the reference pins compromise, and on run F1's layout that read shift
# hold at FF 13 ps better than sign-off. The other corner lets a repair see
# what it costs there: hold repair at FF keeps setup at SS above the guard.

set corner   $::env(RMC_ECO_CORNER)
set eco_dir  $::env(RMC_ECO_DIR)
set eco_in   $::env(RMC_ECO_IN)
set eco_out  $::env(RMC_ECO_ODB)
set started  [clock seconds]

# The stage acts on slack below these floors (ps) and repairs to the
# margins. Its timing uses sign-off's extraction and reads sign-off's slack,
# so the floors need no allowance. The flow settings may raise them.
set setup_floor  0.0
set hold_floor   0.0
set setup_margin 2.0
set hold_margin  2.0
set setup_guard  $::env(RMC_HOLD_SETUP_GUARD)
foreach name {setup_floor hold_floor setup_margin hold_margin setup_guard} {
  set variable RMC_ECO_[string toupper $name]
  if {[info exists ::env($variable)]} {
    set $name $::env($variable)
  }
}

# =============================================================================
# Misses before the repair
# =============================================================================

set misses {}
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
  if {[scan $line "%s %s %f %f %d %d %d" mode where setup hold slew load fanout] != 7 || $where ne $corner} {
    utl::error FLW 82 "eco: unreadable line in $result: $line"
  }
  if {$setup < $setup_floor} { lappend misses "setup $mode $corner $setup ps" }
  if {$hold < $hold_floor}   { lappend misses "hold $mode $corner $hold ps" }
  if {$slew + $load + $fanout > 0} {
    lappend misses "limits $corner: slew $slew, capacitance $load, fanout $fanout"
  }
}

if {![llength $misses] && ![info exists ::env(RMC_ECO_RETIME)]} {
  file copy -force $eco_in $eco_out
  puts "eco: nothing to fix at $corner, the database is a copy of [file tail $eco_in]"
  exit
}
if {![info exists ::env(RMC_ECO_RETIME)]} {
  foreach miss $misses {
    puts "eco: to fix: $miss"
  }
}

# =============================================================================
# Design and parasitics
# =============================================================================

foreach c {slow fast} {
  foreach library $::env([string toupper $c]_LIB_FILES) {
    read_liberty $library
  }
}
read_db $eco_in
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
unset -nocomplain ::env(RMC_TEST_PINS_FREE)

# modes func_slow, shift_slow, func_fast and shift_fast, with the session's
# own corner first
set other [expr {$corner eq "slow" ? "fast" : "slow"}]
set modes {}
foreach c [list $corner $other] {
  foreach {mode sdc} [list func $::env(RMC_SDC) shift $::env(RMC_SHIFT_SDC)] {
    set_mode ${mode}_$c
    define_scene ${mode}_$c -mode ${mode}_$c -liberty $::env([string toupper $c]_LIB_FILES)
    read_sdc $sdc
    lappend modes ${mode}_$c $sdc
  }
}

# sign-off's extraction; the kit has one set of rules for both corners
source $::env(RMC_FLOW)/extract_routed.tcl
extract_routed $eco_dir/$corner

# read again on the routed wires, as eco_timing.tcl does
foreach {mode sdc} $modes {
  set_mode $mode
  read_sdc $sdc
}

# the timer settings that the tools keep for these sessions
source $::env(RMC_ECO_TIMER)
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2

# A session that follows the repair at another corner judges its own input,
# since that repair may have taken slack at this corner.
if {[info exists ::env(RMC_ECO_RETIME)]} {
  set misses {}
  foreach scene [sta::scenes] {
    set setup [expr {[sta::worst_slack_scene $scene max] * 1e12}]
    set hold  [expr {[sta::worst_slack_scene $scene min] * 1e12}]
    if {$setup < $setup_floor} { lappend misses "setup [$scene name] $corner $setup ps" }
    if {$hold < $hold_floor}   { lappend misses "hold [$scene name] $corner $hold ps" }
  }
  set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
  if {$limits > 0} {
    lappend misses "limits $corner: $limits violations"
  }
  if {![llength $misses]} {
    file copy -force $eco_in $eco_out
    puts "eco: nothing to fix at $corner after the other corner, the database is a copy of [file tail $eco_in]"
    exit
  }
  foreach miss $misses {
    puts "eco: to fix after the other corner: $miss"
  }
}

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

remove_fillers
global_route -start_incremental

repair_design
repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_placing_again
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_guard -skip_cell_moves -skip_placing_again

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
puts "eco: $corner: [llength $changed_cells] cells new or resized, [dict size $reroute] nets to route again"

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

extract_routed $eco_dir/${corner}_repaired
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
puts "eco: slew [sta::max_slew_violation_count], capacitance [sta::max_capacitance_violation_count], fanout [sta::max_fanout_violation_count] violations"

puts "eco: standard-cell area [cell_area $block] um2, [format %.1f $area_before] before"
puts "eco: $corner repaired in [expr {[clock seconds] - $started}] s"
write_db $eco_out
