# -----------------------------------------------------------------------------
# repair_place.tcl : setup repair after placement buffering
# -----------------------------------------------------------------------------

# The stock flow repairs timing only after the clock tree. The cycle-1
# arbitration and cycle-2 lookup paths miss at placement, so setup is
# repaired here, before detailed placement, with ideal clocks.
estimate_parasitics -placement

# Slew repair can string a net's loads along a chain of small buffers, one
# behind the other, which then lies on the path of every load. Such chains
# on failing paths are taken out before the setup repair, which buffers
# those nets again as a tree.
set chained {}
foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} continue
    set name [get_full_name $cell]
    if {[string match load_slew* $name] && $name ni $chained} {
      lappend chained $name
    }
  }
}
puts "repair place: [llength $chained] slew buffers on failing paths taken out"
if {[llength $chained]} {
  remove_buffers {*}$chained
  estimate_parasitics -placement
}
repair_timing -setup -setup_margin 0
