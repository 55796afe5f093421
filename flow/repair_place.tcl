# -----------------------------------------------------------------------------
# repair_place.tcl : setup repair after placement buffering
# -----------------------------------------------------------------------------

# The stock flow repairs timing only after the clock tree. The cycle-1
# arbitration and cycle-2 lookup paths miss at placement, so setup is
# repaired here, before detailed placement, with ideal clocks.
estimate_parasitics -placement

# Slew repair, and the repair that timing-driven placement keeps, can string
# a net's loads along a chain of small buffers, one behind the other, which
# then lies on the path of every load. Such chains on failing paths are taken
# out before the setup repair, which buffers those nets again as a tree: every
# slew buffer, and every run of three or more buffers in a row.
proc chain_buffers {path} {
  set cells {}
  foreach point [get_property $path points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {$cell eq ""} continue
    set name [get_full_name $cell]
    if {[lindex $cells end] ne $name} {
      lappend cells $name
    }
  }

  set block [ord::get_db_block]
  set found {}
  set run {}
  foreach name [concat $cells {{}}] {
    set inst [expr {$name eq "" ? "NULL" : [$block findInst $name]}]
    if {$inst ne "NULL" && ![$inst isDoNotTouch] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend run $name
      if {[string match load_slew* $name]} {
        lappend found $name
      }
      continue
    }
    if {[llength $run] >= 3} {
      lappend found {*}$run
    }
    set run {}
  }
  return $found
}

set chained {}
foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
  foreach name [chain_buffers $path] {
    if {$name ni $chained} {
      lappend chained $name
    }
  }
}
puts "repair place: [llength $chained] chained buffers on failing paths taken out"
if {[llength $chained]} {
  remove_buffers {*}$chained
  estimate_parasitics -placement
}
repair_timing -setup -setup_margin 0
