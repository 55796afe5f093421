# -----------------------------------------------------------------------------
# late.mk : clock tree, routing and finishing settings
# -----------------------------------------------------------------------------

# The SDC must be sourced again once the tree is built (POST_CTS_TCL), so
# the stock repair right after the tree is skipped. The hold margin is in
# ps, the unit of the kit's Liberty.
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 10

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
export POST_GLOBAL_ROUTE_TCL = $(RMC_FLOW)/route_shift_hold.tcl
export PRE_FILLCELL_TCL     = $(RMC_FLOW)/gap_fill.tcl
export PRE_FINAL_REPORT_TCL = $(RMC_FLOW)/final_rc.tcl
