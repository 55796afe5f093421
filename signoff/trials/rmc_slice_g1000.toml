# -----------------------------------------------------------------------------
# rmc_slice_g1000.toml : the layout timed at the 1,000 MHz grade
# -----------------------------------------------------------------------------
# A trial for reading only, with the grade's locked limits: the layout built
# for 937.5 MHz is timed with clk_core at 1.000 ns, and nothing is closed.
include = ["signoff/rmc_slice_g1000.limits.toml", "signoff/coverage.toml", "signoff/power_sources.toml",
           "signoff/slice_common.toml"]
design = "design.json"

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
