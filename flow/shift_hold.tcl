# -----------------------------------------------------------------------------
# shift_hold.tcl : hold repair in scan shift mode as well
# -----------------------------------------------------------------------------
# In shift mode every domain runs on clk_scan through its root mux. The cfg
# registers then miss the divider and the host registers sit on a shorter
# tree, so both launch ahead of the core registers on the paths between the
# domains, which the functional constraints bound without a hold check. The
# shift constraints join as a second mode with a slow and a fast scene, and
# hold is repaired in both modes at once.
#
# The port budgets of the shift constraints count from the mean arrival of
# clk_scan, which can only be measured in the shift mode once its scenes
# exist. Read into the functional mode, clk_scan is held at 0 and has no
# arrival, the tester ports count from an ideal edge some 250 ps ahead of
# every register, and hold repair buffers each port. So the constraints
# create the mode first and are read again with the mode current.

set_mode func
read_sdc $::env(RMC_SDC)
read_sdc -mode shift $::env(RMC_SHIFT_SDC)
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
set_mode shift
read_sdc $::env(RMC_SHIFT_SDC)
set_mode func
