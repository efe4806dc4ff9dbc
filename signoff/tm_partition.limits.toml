# Filefish-TM buffer partition: limits from the block specification
kind = "block"
kit = "asap7"
cells = 28000                    # twice the estimate of 14,000, corrected from trial synthesis

[limits]
ir_drop_pct = 0.5                # the partition's share of the 3% limit

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 1.5
