# Filefish-TM slice top: limits from the block specification
kind = "block"
kit = "asap7"
cells = 350000                   # twice the estimate of 175,000, corrected from trial synthesis

[limits]
ir_drop_pct = 2.5                # the top's share of the 3% limit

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

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "cr_*"
modes = ["func"]
input_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "eg_*"
modes = ["func"]
output_ns = [0.0, 0.40]
load_ff = 10

[[timing.port]]
name = "pfc_*"
modes = ["func"]
output_ns = [0.0, 0.55]
load_ff = 10

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 1.5

[[goal]]
figure = "bench_accepted_per_kcycle"
min = 3200

[[goal]]
figure = "bench_delivered_per_kcycle"
min = 3200

[[goal]]
figure = "bench_single_queue_per_kcycle"
min = 1000

[[goal]]
figure = "bench_four_single_queues_per_kcycle"
min = 4000

[[goal]]
figure = "bench_read_latency_cycles"
max = 10

[[goal]]
figure = "bench_read_latency_spread_cycles"
max = 0
