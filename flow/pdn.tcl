# -----------------------------------------------------------------------------
# pdn.tcl : power grid of the cache slice
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# =============================================================================
# Supply nets
# =============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Core grid
# =============================================================================

define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}

# rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# straps from the rails and the macro pins up to the mesh
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch  5.40 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch  5.40 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.160 -pitch 10.80 -offset 1.000

# Mesh with the supply pins. The macro row draws most of the power, so its
# band gets M8 straps at half the pitch of the logic region.
set mesh_pitch 21.60
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.000 -pitch $mesh_pitch -offset 2.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.000 -pitch $mesh_pitch -offset 2.000

set row_bottom [microns [$core yMax]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set row_bottom [expr {min($row_bottom, [microns [[$inst getBBox] yMin]])}]
  }
}
set core_ly [microns [$core yMin]]
set core_uy [microns [$core yMax]]
set first [expr {2.000 + $mesh_pitch / 2.0 + $mesh_pitch * ceil(($row_bottom - $core_ly - 2.000 - $mesh_pitch / 2.0) / $mesh_pitch)}]
set count [expr {int(floor(($core_uy - $core_ly - $first - 2.0) / $mesh_pitch)) + 1}]
if {$count > 0} {
  add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.000 -pitch $mesh_pitch -offset $first -number_of_straps $count
}

# Vias. The cut pitches on V6 and V8 keep the spacing that the kit's rules
# ask for, which the default via arrays break.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# =============================================================================
# Macro grid
# =============================================================================

# Every macro has its supply pins on M4 across its width, and the M5 straps
# of the core grid cross all of them.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_64x256}
add_pdn_connect -grid macros -layers {M4 M5}
