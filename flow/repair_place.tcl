# -----------------------------------------------------------------------------
# repair_place.tcl : port buffers and setup repair after placement buffering
# -----------------------------------------------------------------------------

set block  [ord::get_db_block]
set core   [$block getCoreArea]
set buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]

# Port buffering leaves out inputs under case analysis, which are the scan
# and test inputs. Each of them gets a buffer next to its pin here, so that
# every port that switches in some mode drives a buffer.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match scan_in* $name] && $name ni {scan_en scan_mode}} continue
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue

  set base [regsub -all {[^A-Za-z0-9]} $name _]
  set cell [odb::dbInst_create $block $buffer ${base}_port_buffer]
  set driven [odb::dbNet_create $block ${base}_port]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $driven
  }
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $driven

  # inside the core, next to the pin; detailed placement legalizes it
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$buffer getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$buffer getHeight])}]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED

  # timing repair would take out a buffer on a constant net
  set_dont_touch [get_cells [$cell getName]]
}

source $::env(RMC_FLOW)/keep_port_buffers.tcl

# The stock flow repairs timing only after the clock tree. The cycle-1
# arbitration and cycle-2 lookup paths miss at placement, so setup is
# repaired here, before detailed placement, with ideal clocks.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
