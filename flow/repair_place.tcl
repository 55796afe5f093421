# -----------------------------------------------------------------------------
# repair_place.tcl : setup repair after placement buffering
# -----------------------------------------------------------------------------

# The stock flow repairs timing only after the clock tree. The cycle-1
# arbitration and cycle-2 lookup paths miss at placement, so setup is
# repaired here, before detailed placement, with ideal clocks.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
