# -----------------------------------------------------------------------------
# multicycle.sdc : miss-file decision given two cycles
# -----------------------------------------------------------------------------
# Appended to a copy of the functional constraints. The one-cycle check must
# fail on this exception.

set_multicycle_path 2 -setup -from [get_cells u_pipe_arb.op_*] -to [get_cells u_miss_file.*]
set_multicycle_path 1 -hold  -from [get_cells u_pipe_arb.op_*] -to [get_cells u_miss_file.*]
