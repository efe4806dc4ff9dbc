# ============================================================================
# tm_slice.toml -- slice top sign-off configuration
# ============================================================================

include = ["signoff/tm_slice.limits.toml", "signoff/tm_slice.bumps.toml"]
design  = "design.json"
# The constraint audit of the routed slice runs one port at a time in a
# single thread. It took 2 h 48 min in run 57b and ran past its time-out
# of 3 h, at a patience of 3, in run 58b.
patience = 4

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
