# -----------------------------------------------------------------------------
# hold_giveback.tcl : hold buffers with hold to spare taken out
# -----------------------------------------------------------------------------
# The hold repairs after the tree and on the global routes work on estimated
# wires and on a tree that later stages still balance. On release 2.1's
# first layout they left 8.63% of the standard-cell area in hold buffers, and
# their chains mostly ended with 40 ps or more of hold at FF. On the routed
# and extracted design, a hold buffer goes when every path through it keeps
# RMC_ECO_HOLD_SPARE of hold without its delay, at both corners in
# sign-off's two modes and in the flow's func mode with the test pins free. One buffer of each chain goes in a round, so that no two
# removals count the same slack, and the timing is updated between rounds.
# The joined nets are then routed again.

set eco_dir $::env(RMC_ECO_DIR)
set eco_in  $::env(RMC_ECO_IN)
set eco_out $::env(RMC_ECO_ODB)
set spare   $::env(RMC_ECO_HOLD_SPARE)
set rounds  $::env(RMC_ECO_HOLD_ROUNDS)
set started [clock seconds]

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

# Sign-off's two modes, and the flow's view of func with the test pins free,
# whose clk_scan paths are those of a capture cycle and were repaired too.
proc read_mode_sdc {sdc free} {
  if {$free} {
    set ::env(RMC_TEST_PINS_FREE) 1
  }
  read_sdc $sdc
  unset -nocomplain ::env(RMC_TEST_PINS_FREE)
}

set modes {}
foreach c {slow fast} {
  foreach {mode sdc free} [list func $::env(RMC_SDC) 0 shift $::env(RMC_SHIFT_SDC) 0 test $::env(RMC_SDC) 1] {
    set_mode ${mode}_$c
    define_scene ${mode}_$c -mode ${mode}_$c -liberty $::env([string toupper $c]_LIB_FILES)
    read_mode_sdc $sdc $free
    lappend modes ${mode}_$c $sdc $free
  }
}
source $::env(RMC_FLOW)/extract_routed.tcl
extract_routed $eco_dir/holdback
foreach {mode sdc free} $modes {
  set_mode $mode
  read_mode_sdc $sdc $free
}
source $::env(RMC_ECO_TIMER)

set block [ord::get_db_block]
set scenes [sta::scenes]

# =============================================================================
# Chains of hold buffers
# =============================================================================

proc is_hold {inst} {
  string match {hold*} [$inst getName]
}

# the hold buffer that an instance's output drives, if any
proc next_hold {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [is_hold [$load getInst]]} {
        return [$load getInst]
      }
    }
  }
  return ""
}

# the instance that drives an instance's input, if any
proc driver_of {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        return [$other getInst]
      }
    }
  }
  return ""
}

# A chain starts at a hold buffer whose driver is no hold buffer and runs on
# through the first hold buffer among the loads of each one.
set chains {}
set count 0
set area_before 0.0
set units [expr {double([$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  incr count
  set master [$inst getMaster]
  set area_before [expr {$area_before + [$master getWidth] * [$master getHeight] / $units / $units}]
  set driver [driver_of $inst]
  if {$driver ne "" && [is_hold $driver]} continue
  set chain [list [$inst getName]]
  set next [next_hold $inst]
  while {$next ne ""} {
    lappend chain [$next getName]
    set next [next_hold $next]
  }
  lappend chains $chain
}
puts "hold giveback: $count hold buffers in [llength $chains] chains, [format %.1f $area_before] um2"

# =============================================================================
# Slack and delay at each corner and mode
# =============================================================================

# Hold slack of the worst path through a buffer in one scene, and the delay
# that the buffer adds to that path, from its input to its output, in ps
proc scene_hold {name scene} {
  set input  [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set paths [find_timing_paths -through $output -path_delay min -scenes $scene -group_path_count 1]
  if {![llength $paths]} {
    return {}
  }
  set path [lindex $paths 0]
  set arrivals [dict create]
  foreach point [get_property $path points] {
    dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
  }
  set from [get_full_name $input]
  set to   [get_full_name $output]
  if {![dict exists $arrivals $from] || ![dict exists $arrivals $to]} {
    utl::error FLW 95 "hold giveback: the worst path through $name in [$scene name] does not pass its pins"
  }
  list [get_property $path slack] [expr {[dict get $arrivals $to] - [dict get $arrivals $from]}]
}

# =============================================================================
# Rounds
# =============================================================================

set removed_total 0
set reroute [dict create]
for {set round 1} {$round <= $rounds} {incr round} {
  set remove {}
  set kept_chains {}
  foreach chain $chains {
    if {![llength $chain]} continue
    set name [lindex $chain end]
    set fits 1
    foreach scene $scenes {
      set timing [scene_hold $name $scene]
      if {![llength $timing]} continue
      lassign $timing slack delay
      if {$slack - $delay < $spare} {
        set fits 0
        break
      }
    }
    if {$fits} {
      lappend remove $name
      lappend kept_chains [lrange $chain 0 end-1]
    }
  }
  set chains $kept_chains
  puts "hold giveback: round $round takes out [llength $remove] hold buffers"
  if {![llength $remove]} break
  if {$round == 1} {
    remove_fillers
    global_route -start_incremental
  }
  set nets_touched {}
  foreach name $remove {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets_touched [$net getName]
      }
    }
  }
  remove_buffers {*}[get_cells $remove]
  incr removed_total [llength $remove]
  foreach name [lsort -unique $nets_touched] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set reroute $name 1
    }
  }
}

if {!$removed_total} {
  file copy -force $eco_in $eco_out
  puts "hold giveback: nothing to take out, the database is a copy of [file tail $eco_in]"
  exit
}

# =============================================================================
# Route the joined nets again
# =============================================================================

set routed 0
foreach name [dict keys $reroute] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr routed
}
puts "hold giveback: $removed_total hold buffers taken out, $routed nets to route again"

global_route -end_incremental
set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_hold_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_hold_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set area_after 0.0
set count_after 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  incr count_after
  set master [$inst getMaster]
  set area_after [expr {$area_after + [$master getWidth] * [$master getHeight] / $units / $units}]
}
extract_routed $eco_dir/holdback_after
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
puts "hold giveback: $count_after hold buffers, [format %.1f $area_after] um2, in [expr {[clock seconds] - $started}] s"
write_db $eco_out
