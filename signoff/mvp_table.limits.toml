kind = "block"
kit = "asap7"
cells = 11000                  # planned size at RTL freeze, from synthesis (10,501); first estimated
                               # at 24,000

[limits]
ir_drop_pct = 1.0              # partition share of the 2.5% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = {  fakeram_256x64 = 5.0, fakeram7_256x32 = 3.0 }

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]
