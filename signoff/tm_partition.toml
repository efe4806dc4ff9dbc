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

# The partition is tested where it stands, in the slice bench, whose top
# holds the link macros.
[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# ============================================================================
# Port budgets
# ============================================================================

# Every data port is registered at the pin, so the top keeps 650 ps of each
# cycle for its own register and the wire across the spine. Scan ports move
# only in shift mode.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 2

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 2

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 2

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched by location after global placement"
