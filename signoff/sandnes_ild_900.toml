# -----------------------------------------------------------------------------
# sandnes_ild_900.toml  Sign-off configuration of the base stepping, 900 MHz grade
# -----------------------------------------------------------------------------
include = "signoff/sandnes_ild_900.limits.toml"
design  = "designs/sandnes_ild.json"

[files]
synth = "build/sandnes_ild/synth/sandnes_ild.v"
def   = "build/sandnes_ild/final/sandnes_ild.def"
gds   = "build/sandnes_ild/final/sandnes_ild.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/sandnes_ild_900.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sandnes_ild.shift.sdc"]

# Arrays
[[macro]]
name = "fakeram_256x64"

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by placement after synthesis"

# Power
[power]
workload = "test=workload +period_ns=1.111"
