kind = "block"
kit = "asap7"
cells = 74000                  # planned size at RTL freeze, from synthesis (73,859); the first estimate,
                               # 19,000, left out the window's eight validation lanes and the
                               # high-half buffer's four searches

[limits]
ir_drop_pct = 1.5              # top share of the 2.5% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x64 = 5.0, fakeregfile_64x64 = 4.0 }

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

[[timing.port]]
name = "fetch_*"
modes = ["func"]
input_ns = [0.0, 0.563]

[[timing.port]]
name = "pred_*"
modes = ["func"]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "exe_*"
modes = ["func"]
input_ns = [0.0, 0.685]

[[timing.port]]
name = "flush_*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]                # scan shift, every port
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[goal]]                       # lookups answered per 100 cycles of the sustained workload
figure = "bench_lookup_rate_pct"
min = 100

[[goal]]                       # longest lookup-to-prediction latency
figure = "bench_latency_cycles"
max = 9
