# -----------------------------------------------------------------------------
# sandnes_ild_c_900.toml  Sign-off configuration of the C stepping, 900 MHz grade
# -----------------------------------------------------------------------------
include = "signoff/sandnes_ild_900.limits.toml"
name    = "sandnes_ild_c_900"
design  = "designs/sandnes_ild_c.json"

[files]
synth = "build/sandnes_ild_c/synth/sandnes_ild.v"
def   = "build/sandnes_ild_c/final/sandnes_ild.def"
gds   = "build/sandnes_ild_c/final/sandnes_ild.gds"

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
workload = "test=workload,stepping=c +period_ns=1.111"

# Metal-only respin of the B stepping on the routed base
[frozen]
start  = "build/sandnes_ild/final/sandnes_ild.def"
keep   = ["placement", "base_layers", "pins", "pin_order", "outline"]
reason = "the C stepping, a respin of the B stepping's routed layout, changes V1 and the metals above it only, on spare cells where they sit; M1 is held by the layer XOR of make xor, since new V1 cuts on cell pins count as M1 changes here"
