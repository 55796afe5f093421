# -----------------------------------------------------------------------------
# rmc_slice.toml : sign-off configuration of the cache slice
# -----------------------------------------------------------------------------
include = "signoff/rmc_slice.limits.toml"
design = "design.json"

[files]
synth = "build/rmc_slice/synth/rmc_slice.v"
def   = "build/rmc_slice/final/rmc_slice.def"
gds   = "build/rmc_slice/final/rmc_slice.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# macros
[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan cells are swapped in after the floorplan and stitched after global placement"
