# ==============================================================================
# ipred.toml
# Sign-off configuration of the ipred block
# ==============================================================================

include = ["signoff/ipred.limits.toml", "signoff/ipred.power.toml"]
design  = "design.json"

[files]
synth = "build/ipred/synth.v"
def   = "build/ipred/final.def"
gds   = "build/ipred/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Port environment
# ------------------------------------------------------------------------------

# Drivers and loads that an integration of the block assumes, at every port
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 2.0

# The scan ports reach the tester pins beside the coefficient port
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.380]

# In shift mode the tester drives and samples every port at 40% of 5 ns
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"
