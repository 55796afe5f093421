# -----------------------------------------------------------------------------
# rmc_slice.toml : sign-off configuration of the cache slice
# -----------------------------------------------------------------------------
include = ["signoff/rmc_slice.limits.toml", "signoff/coverage.toml", "signoff/power_sources.toml",
           "signoff/slice_common.toml"]
design = "design.json"

# The clocks, sdc, constrained and exceptions checks wait on one timing
# session a mode, and each session runs under one tool time-out. On release
# 1.5's layout the func and shift sessions took 27 and 37 min in run F18, and
# the four checks ended after 46.5 min in run F18 and 51.4 min in run F19.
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

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
