# -----------------------------------------------------------------------------
# port_slacks.tcl : worst setup and hold slack at each port
# -----------------------------------------------------------------------------

# $(port_slack object side): worst slack of the paths from an input or to an
# output, max for setup and min for hold; INF where no check reaches it
proc port_slack {object side} {
  set option [expr {[get_property $object direction] eq "input" ? "-from" : "-to"}]
  set worst INF
  foreach end [find_timing_paths $option $object -path_delay $side -group_path_count 1] {
    set slack [get_property $end slack]
    if {![string is double -strict $slack]} {
      fail "cannot run: slack '$slack' at [get_full_name $object] is no number"
    }
    if {$worst eq "INF" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# $(port_slack_rows): one row for each interface port, cfg_aclk aside
proc port_slack_rows {} {
  set rows {}
  set ports [lmap port [get_ports {req_* rsp_* host_* cfg_*}] {list [get_full_name $port] $port}]
  foreach port [lsort -dictionary -index 0 $ports] {
    lassign $port name object
    if {$name eq "cfg_aclk"} {
      continue
    }
    lappend rows [join [list port $name [get_property $object direction] \
                          [port_slack $object max] [port_slack $object min]] \t]
  }
  if {[llength $rows] == 0} {
    fail "cannot run: no interface ports found"
  }
  return $rows
}
