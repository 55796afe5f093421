# -----------------------------------------------------------------------------
# eco_timer.tcl : laypnr timer settings of the ECO sessions
# -----------------------------------------------------------------------------

# laypnr adds a delay where two inputs of one gate carry the same net, as if
# they switched together. Sign-off times each input alone, and the extra
# delay read 5.1 ps of func setup at SS on one path of run F11.
set_joint_inputs 0
