# -----------------------------------------------------------------------------
# outline.tcl : core outline from cell area, utilization and aspect
# -----------------------------------------------------------------------------
# The outline is sized for the design after the scan swap, so every
# flip-flop that will become a scan cell counts at the scan cell's area.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# =============================================================================
# Cell area
# =============================================================================

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set name [$master getName]
  if {[regexp {^DFF[HL]QNx([0-9]+)_ASAP7_75t_(.+)$} $name -> drive vt]} {
    set edge [expr {[string index $name 3] eq "H" ? "H" : "L"}]
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    if {$twin ne "NULL"} {
      set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    }
  }
  set cell_area [expr {$cell_area + $area}]
}

# =============================================================================
# Outline
# =============================================================================

set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect      [expr {1.0 / $::env(CORE_ASPECT_RATIO)}]
set core_area   [expr {($cell_area + $macro_area) / $utilization}]

# Sites are 0.054 um wide. The height is a multiple of 2.16 um, eight rows
# and 45 M4 tracks, so that the macro row sits flush with the north edge
# with its pins on track.
set site_width 0.054
set row_pitch  2.16
set width  [expr {$site_width * round(sqrt($core_area * $aspect) / $site_width)}]
set height [expr {$row_pitch * round($width / $aspect / $row_pitch)}]
set margin $row_pitch

# The outline was frozen with the RTL of release 1.0. Later RTL keeps it, and
# the utilization that its cells give there is reported against the plan's.
if {[info exists ::env(RMC_FROZEN_CORE)]} {
  puts [format "outline: the cells would size a core of %.2f x %.2f um" $width $height]
  lassign $::env(RMC_FROZEN_CORE) width height
}

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA)  [format "%.3f %.3f %.3f %.3f" 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]
unset ::env(CORE_UTILIZATION)

puts [format "outline: cells %.0f um2 (as scan), macros %.0f um2, core %.2f x %.2f um at %.1f%% (plan %.0f%%)" \
  $cell_area $macro_area $width $height [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}] \
  [expr {100.0 * $utilization}]]

# spare and revision cells of the RTL, kept from here on
source $::env(RMC_FLOW)/spare_keep.tcl
