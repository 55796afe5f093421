# -----------------------------------------------------------------------------
# late.mk : clock tree, routing and finishing settings
# -----------------------------------------------------------------------------

# The SDC must be sourced again once the tree is built (POST_CTS_TCL), so
# the stock repair right after the tree is skipped. The hold margin is in
# ps, the unit of the kit's Liberty.
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 10

# Every hold repair (after the tree, on the global routes and in the ECO
# stage) keeps setup at SS above this guard (ps), with the slow corner loaded
# beside the fast one. Hold delay then goes on the branch into the
# short-path sinks, after the fork from a path that is critical at SS,
# rather than on the shared trunk. The routed aim at SS is +40 ps.
export RMC_HOLD_SETUP_GUARD   = 50
# On the global routes, hold buffers on the paths under this setup slack (ps)
# are moved off them (route_repair.tcl).
export RMC_HOLD_TRUNK_GUARD   = 120

# Setup repair at the floorplan, after the tree and on the global routes
# aims at the same slack, and the ECO stage repairs setup at SS below 40 ps
# to 45 ps. With an aim of 0 a path from a tag macro into the miss file's
# waiting register was left at +31 ps routed (run record 009).
export SETUP_SLACK_MARGIN     = 50
export RMC_ECO_SETUP_FLOOR    = 40
export RMC_ECO_SETUP_MARGIN   = 45

# Flat timing at the NIC top reads hold inside a block 4 to 6 ps worse than
# the block alone, so the ECO stage repairs hold below 5 ps, to 8 ps.
export RMC_ECO_HOLD_FLOOR     = 5
export RMC_ECO_HOLD_MARGIN    = 8

# After the ECO, an SLVT cell goes back to RVT where every path through it
# keeps this much setup slack at SS (ps), and the worst setup stays put.
export RMC_ECO_VT_SLACK       = 150

# Before the ECO, a hold buffer is taken out where every path through it
# keeps this much hold (ps) without it, at both corners, one buffer of a
# chain a round (hold_giveback.tcl). The ECO's repair below 5 ps then mends
# what routing the joined nets again takes.
export RMC_ECO_HOLD_SPARE     = 16
export RMC_ECO_HOLD_ROUNDS    = 3

# =============================================================================
# Clock tree
# =============================================================================

export RMC_SDC          := $(RMC_ROOT)/constraints/func.sdc
export RMC_SHIFT_SDC    := $(RMC_ROOT)/constraints/shift.sdc
export PRE_CTS_TCL       = $(RMC_FLOW)/clock_tree.tcl
export CTS_ARGS          = -latency_as_skew -max_skew 60 \
                           -root_buf BUFx24_ASAP7_75t_SL \
                           -buf_list "BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL"
export POST_CTS_TCL      = $(RMC_FLOW)/clock_tree_repair.tcl

# The trunk nets, which reach no register or macro clock pin, route on M6
# and M7.
export MIN_CLK_ROUTING_LAYER = M6

# =============================================================================
# Routing and finishing
# =============================================================================

export PRE_GLOBAL_ROUTE_TCL = $(RMC_FLOW)/reload_sdc.tcl
# The stage's own repair is replaced by the hook, which repairs setup and
# then guarded hold.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(RMC_FLOW)/route_repair.tcl
export PRE_FILLCELL_TCL     = $(RMC_FLOW)/gap_fill.tcl
export PRE_FINAL_REPORT_TCL = $(RMC_FLOW)/final_rc.tcl
