# ============================================================================
# tm_partition.toml -- buffer partition sign-off configuration
# ============================================================================

include = "signoff/tm_partition.limits.toml"
design  = "designs/tm_partition.json"

[files]
synth = "build/tm_partition/synth/synth.v"
def   = "build/tm_partition/final/tm_partition.def"
gds   = "build/tm_partition/final/tm_partition.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/tm_partition.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tm_partition.sdc"]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched by location after global placement"
