# -----------------------------------------------------------------------------
# sandnes_ild_d_1000.toml  Sign-off configuration of the D stepping, 1 GHz grade
# -----------------------------------------------------------------------------
include = "signoff/sandnes_ild_1000.limits.toml"
name    = "sandnes_ild_d_1000"
design  = "designs/sandnes_ild_d.json"

[files]
synth = "build/sandnes_ild_d/synth/sandnes_ild.v"
def   = "build/sandnes_ild_d/final/sandnes_ild.def"
gds   = "build/sandnes_ild_d/final/sandnes_ild.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/sandnes_ild_1000.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sandnes_ild.shift.sdc"]

# Arrays
[[macro]]
name = "fakeram_256x64"

# Response bits above PARERR's fourteen read zero in every stepping, so the
# D stepping ties them rather than keeping constant registers
[[allow]]
what   = "constant_output"
names  = ["rsp_data[14]", "rsp_data[15]"]
reason = "no register has bits above 13, and bits that no register lists read 0 (doc/interface.rst section 5.3)"

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by placement after synthesis"

# Power
[power]
workload = "test=workload,stepping=c +period_ns=1.0"
