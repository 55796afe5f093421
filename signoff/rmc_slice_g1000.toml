# -----------------------------------------------------------------------------
# rmc_slice_g1000.toml : sign-off configuration of the 1,000 MHz grade
# -----------------------------------------------------------------------------
include = ["signoff/rmc_slice_g1000.limits.toml", "signoff/coverage.toml", "signoff/power_sources.toml",
           "signoff/slice_common.toml"]
design = "designs/rmc_slice_g1000.json"

# The clocks, sdc, constrained and exceptions checks wait on one timing
# session a mode, and each session runs under one tool time-out. On release
# 1.5's layout these sessions took 27 and 37 min at 937.5 MHz (run F18). At
# the grade the trial run was stopped at 50 min with the shift session
# unfinished, and a run of the four checks alone at two jobs took 27.5 min
# (func) and 29.8 min (shift), one after the other, and passed in 69 min.
# Patience 2 doubles every time-out, so that a loaded machine, as with both
# levels signed off side by side, does not cut them off.
patience = 2

# build folder of the flow; -D flow_build=... judges another build
[vars]
flow_build = "build/rmc_slice"

[files]
synth = "$flow_build/synth/rmc_slice.v"
def   = "$flow_build/final/rmc_slice.def"
gds   = "$flow_build/final/rmc_slice.gds"

# modes, with clk_core at the grade's period
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { RMC_CORE_PERIOD = "1000.0" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { RMC_CORE_PERIOD = "1000.0" }
