# -----------------------------------------------------------------------------
# rmc_slice.toml : sign-off configuration of the cache slice
# -----------------------------------------------------------------------------
include = ["signoff/rmc_slice.limits.toml", "signoff/coverage.toml", "signoff/power_sources.toml",
           "signoff/slice_common.toml"]
design = "design.json"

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
