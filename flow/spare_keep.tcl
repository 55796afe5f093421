# -----------------------------------------------------------------------------
# spare_keep.tcl : spare and revision cells kept from synthesis on
# -----------------------------------------------------------------------------

set block [ord::get_db_block]

# The spare groups (spare_<unit>) and the revision tie pairs of ID come from
# the RTL. They are marked do-not-touch before the tie fanout repair of the
# floorplan step, which would otherwise give every tied pin a tie of its own,
# and their tie nets are never buffered or merged.
set kept_cells 0
set kept_nets  0
set groups     {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(spare_[a-z_]+)\.} $name -> group]} {
    if {$group ni $groups} {
      lappend groups $group
    }
  } elseif {![string match u_cfg_regs.u_revision.* $name]} {
    continue
  }
  $inst setDoNotTouch 1
  incr kept_cells
  if {[string match TIE* [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        $net setDoNotTouch 1
        incr kept_nets
      }
    }
  }
}

if {[llength $groups] != 8} {
  utl::error FLW 87 "spare keep: [llength $groups] spare groups in the netlist, 8 planned"
}
set revision_ties [llength [lsearch -all -glob [lmap inst [$block getInsts] { $inst getName }] u_cfg_regs.u_revision.*]]
if {$revision_ties != 16} {
  utl::error FLW 88 "spare keep: $revision_ties revision tie cells, 16 planned"
}
puts "spare keep: $kept_cells cells in [llength $groups] spare groups and the revision byte, $kept_nets tie nets"
