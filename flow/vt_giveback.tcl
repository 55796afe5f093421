# -----------------------------------------------------------------------------
# vt_giveback.tcl : SLVT cells with setup to spare back to RVT
# -----------------------------------------------------------------------------
# Every setup repair before detailed routing sizes the cells of all paths
# together and takes thousands of cells to SLVT on paths that met (on the
# first layouts of release 1.5, 24,813 threshold swaps at the placement and
# 5,609 on the global routes, for 15.3% SLVT). On the routed and extracted
# design, each SLVT cell whose every path keeps RMC_ECO_VT_SLACK of
# setup at SS goes back to its RVT twin. The twins share their layout, so no
# cell moves and no wire changes. A slower cell only adds hold slack.

set eco_dir $::env(RMC_ECO_DIR)
set eco_in  $::env(RMC_ECO_IN)
set eco_out $::env(RMC_ECO_ODB)
set spare   $::env(RMC_ECO_VT_SLACK)

foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $eco_in
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1

# The test pins stay free, as in the flow's other stages, so that the clears
# from the reset pins to the outputs are timed against their bounds too:
# sign-off's constraints leave them untimed, and the first version of this
# step took their cells to RVT and rst_core_n to req_ready from +111.8 to
# +46.8 ps at SS.

foreach {mode sdc} [list func $::env(RMC_SDC) shift $::env(RMC_SHIFT_SDC)] {
  set_mode $mode
  define_scene $mode -mode $mode -liberty $::env(SLOW_LIB_FILES)
  read_sdc $sdc
}
source $::env(RMC_FLOW)/extract_routed.tcl
extract_routed $eco_dir/giveback
foreach {mode sdc} [list func $::env(RMC_SDC) shift $::env(RMC_SHIFT_SDC)] {
  set_mode $mode
  read_sdc $sdc
}
source $::env(RMC_ECO_TIMER)

set block  [ord::get_db_block]
set before [expr {[sta::worst_slack_cmd max] * 1e12}]

# =============================================================================
# Cells with setup to spare
# =============================================================================

# the least setup slack at the outputs of a cell, in ps
proc cell_slack {cell} {
  set least inf
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF"} {
      set least [expr {min($least, $slack)}]
    }
  }
  return $least
}

set swapped {}
set kept_clock 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_SL $master] || [$inst isDoNotTouch]} continue
  set cell [get_cells [$inst getName]]
  set clock 0
  foreach pin [get_pins -of_objects $cell] {
    if {[sta::is_clock $pin]} {
      set clock 1
    }
  }
  if {$clock} {
    incr kept_clock
    continue
  }
  if {[cell_slack $cell] < $spare} continue
  set twin [get_lib_cells -quiet */[string range $master 0 end-2]R]
  if {$twin eq ""} continue
  lappend swapped [list [$inst getName] $master]
}
foreach entry $swapped {
  lassign $entry name master
  replace_cell [get_cells $name] [lindex [get_lib_cells */[string range $master 0 end-2]R] 0]
}
puts "vt giveback: [llength $swapped] SLVT cells with at least $spare ps of setup to RVT, $kept_clock clock cells kept"

# =============================================================================
# Worst setup kept
# =============================================================================

# Several swapped cells on one path add up. Where the worst setup at SS
# fell, the swapped cells of the paths under the earlier worst slack go back
# to SLVT, until it stands where it stood.
set swapped_names [dict create]
foreach entry $swapped {
  dict set swapped_names [lindex $entry 0] [lindex $entry 1]
}
set rounds 0
while {[expr {[sta::worst_slack_cmd max] * 1e12}] < $before - 0.5 && $rounds < 20} {
  set undone 0
  foreach path [find_timing_paths -path_delay max -slack_max $before -group_path_count 500 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell eq ""} continue
      set name [get_full_name $cell]
      if {[dict exists $swapped_names $name]} {
        replace_cell $cell [lindex [get_lib_cells */[dict get $swapped_names $name]] 0]
        dict unset swapped_names $name
        incr undone
      }
    }
  }
  puts "vt giveback: round [incr rounds], $undone cells back to SLVT"
  if {!$undone} break
}

set after [expr {[sta::worst_slack_cmd max] * 1e12}]
puts [format "vt giveback: %d cells to RVT, worst setup at SS %.2f ps before and %.2f ps after" \
  [dict size $swapped_names] $before $after]
if {$after < $before - 0.5} {
  utl::error FLW 120 "vt giveback: the worst setup at SS fell from $before to $after ps"
}
write_db $eco_out
