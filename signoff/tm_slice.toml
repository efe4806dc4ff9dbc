# ============================================================================
# tm_slice.toml -- slice top sign-off configuration
# ============================================================================

include = "signoff/tm_slice.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/tm_slice/synth/synth.v"
def   = "build/tm_slice/final/tm_slice.def"
gds   = "build/tm_slice/final/tm_slice.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/tm_slice.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tm_slice.sdc"]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "tm_partition"
lef  = "build/tm_partition/views/tm_partition.lef"
gds  = "build/tm_partition/final/tm_partition.gds"
lib  = { slow = "build/tm_partition/views/tm_partition_slow.lib", typical = "build/tm_partition/views/tm_partition_typical.lib", fast = "build/tm_partition/views/tm_partition_fast.lib" }

# ============================================================================
# Port budgets beyond the specification's
# ============================================================================

# The reset is registered near its pin. Scan ports move only in shift mode,
# and shift mode has a tenth of the clock rate.
[[timing.port]]
name      = "rst_n"
modes     = ["func"]
input_ns  = [0.0, 0.5]
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.05]
output_ns = [0.0, 0.05]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "clk"
modes     = ["func"]
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched by location after global placement"

# ============================================================================
# Power
# ============================================================================

# The slice is fed from bump sites on a 50 um pitch for each rail, with the
# rails offset by 25 um in both directions. Each site is a feed point on the
# rail's M9 strap under it (VDD straps at x = 8.2 + 25k um, VSS straps at
# x = 5.0 + 25k um).
[power]
sources.VDD = [
  ["M9", 8.2, 25.0], ["M9", 58.2, 25.0], ["M9", 108.2, 25.0], ["M9", 158.2, 25.0], ["M9", 208.2, 25.0], ["M9", 258.2, 25.0], ["M9", 308.2, 25.0], ["M9", 358.2, 25.0],
  ["M9", 8.2, 75.0], ["M9", 58.2, 75.0], ["M9", 108.2, 75.0], ["M9", 158.2, 75.0], ["M9", 208.2, 75.0], ["M9", 258.2, 75.0], ["M9", 308.2, 75.0], ["M9", 358.2, 75.0],
  ["M9", 8.2, 125.0], ["M9", 58.2, 125.0], ["M9", 108.2, 125.0], ["M9", 158.2, 125.0], ["M9", 208.2, 125.0], ["M9", 258.2, 125.0], ["M9", 308.2, 125.0], ["M9", 358.2, 125.0],
  ["M9", 8.2, 175.0], ["M9", 58.2, 175.0], ["M9", 108.2, 175.0], ["M9", 158.2, 175.0], ["M9", 208.2, 175.0], ["M9", 258.2, 175.0], ["M9", 308.2, 175.0], ["M9", 358.2, 175.0],
  ["M9", 8.2, 225.0], ["M9", 58.2, 225.0], ["M9", 108.2, 225.0], ["M9", 158.2, 225.0], ["M9", 208.2, 225.0], ["M9", 258.2, 225.0], ["M9", 308.2, 225.0], ["M9", 358.2, 225.0],
  ["M9", 8.2, 275.0], ["M9", 58.2, 275.0], ["M9", 108.2, 275.0], ["M9", 158.2, 275.0], ["M9", 208.2, 275.0], ["M9", 258.2, 275.0], ["M9", 308.2, 275.0], ["M9", 358.2, 275.0],
  ["M9", 8.2, 325.0], ["M9", 58.2, 325.0], ["M9", 108.2, 325.0], ["M9", 158.2, 325.0], ["M9", 208.2, 325.0], ["M9", 258.2, 325.0], ["M9", 308.2, 325.0], ["M9", 358.2, 325.0]
]
sources.VSS = [
  ["M9", 30.0, 50.0], ["M9", 80.0, 50.0], ["M9", 130.0, 50.0], ["M9", 180.0, 50.0], ["M9", 230.0, 50.0], ["M9", 280.0, 50.0], ["M9", 330.0, 50.0], ["M9", 380.0, 50.0],
  ["M9", 30.0, 100.0], ["M9", 80.0, 100.0], ["M9", 130.0, 100.0], ["M9", 180.0, 100.0], ["M9", 230.0, 100.0], ["M9", 280.0, 100.0], ["M9", 330.0, 100.0], ["M9", 380.0, 100.0],
  ["M9", 30.0, 150.0], ["M9", 80.0, 150.0], ["M9", 130.0, 150.0], ["M9", 180.0, 150.0], ["M9", 230.0, 150.0], ["M9", 280.0, 150.0], ["M9", 330.0, 150.0], ["M9", 380.0, 150.0],
  ["M9", 30.0, 200.0], ["M9", 80.0, 200.0], ["M9", 130.0, 200.0], ["M9", 180.0, 200.0], ["M9", 230.0, 200.0], ["M9", 280.0, 200.0], ["M9", 330.0, 200.0], ["M9", 380.0, 200.0],
  ["M9", 30.0, 250.0], ["M9", 80.0, 250.0], ["M9", 130.0, 250.0], ["M9", 180.0, 250.0], ["M9", 230.0, 250.0], ["M9", 280.0, 250.0], ["M9", 330.0, 250.0], ["M9", 380.0, 250.0],
  ["M9", 30.0, 300.0], ["M9", 80.0, 300.0], ["M9", 130.0, 300.0], ["M9", 180.0, 300.0], ["M9", 230.0, 300.0], ["M9", 280.0, 300.0], ["M9", 330.0, 300.0], ["M9", 380.0, 300.0],
  ["M9", 30.0, 350.0], ["M9", 80.0, 350.0], ["M9", 130.0, 350.0], ["M9", 180.0, 350.0], ["M9", 230.0, 350.0], ["M9", 280.0, 350.0], ["M9", 330.0, 350.0], ["M9", 380.0, 350.0]
]
