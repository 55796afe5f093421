# -----------------------------------------------------------------------------
# wide_budgets.sdc : output budgets that leave the reset paths too little
# -----------------------------------------------------------------------------
# Appended to a copy of the functional constraints. Each budget leaves less
# of its period than the reset path to that port takes, so the reset check
# must fail on every reset pin.

set_output_delay {*}[at_mean_arrival clk_core] -max 700.0 [get_ports {req_ready rsp_valid}]
set_output_delay {*}[at_mean_arrival clk_host] -max 700.0 [get_ports -filter "direction == output" host_*]
set_output_delay {*}[at_mean_arrival cfg_aclk] -max 1600.0 $axi_out
