# -----------------------------------------------------------------------------
# macro_clocks.tcl : macro clock drivers at the pin channels
# -----------------------------------------------------------------------------
# The macros are flipped so that their clock pins sit at the south end of
# the pin channels, which have no rows, next to the logic region. Each pin
# keeps a driver of its own, placed in the row just under the pin, and the
# wire to the pin gets three times the width to keep the edge sharp.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

create_ndr -name macro_clock -width *3 -spacing *2

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin  [$inst findITerm clk]
  set net  [$pin getNet]
  set name [$inst getName]

  # the driver of this pin alone
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$driver eq "" || $loads > 1 || ![string match BUF* [[$driver getMaster] getName]]} {
    set driver [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -load_pins [get_pins $name/clk] \
      -buffer_name [regsub -all {[^A-Za-z0-9]} $name _]_clock_driver -net_name [regsub -all {[^A-Za-z0-9]} $name _]_clock]
    set driver [$block findInst [get_full_name $driver]]
    set net [$pin getNet]
  } else {
    $driver swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
  }

  # at the foot of the channel, on the side that carries the pins
  lassign [$pin getAvgXY] found x y
  set box [$inst getBBox]
  set width [[$driver getMaster] getWidth]
  if {$x < ([$box xMin] + [$box xMax]) / 2} {
    set x [expr {$x - $width}]
  }
  set y [expr {[$box yMin] - round(2.5 * $dbu)}]
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  set_dont_touch [get_cells [$driver getName]]
  assign_ndr -ndr macro_clock -net [$net getName]
  puts [format "macro clocks: %-40s driven by %s" $name [$driver getName]]
}
detailed_placement
