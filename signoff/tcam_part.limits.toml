kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram7_64x256 = 2.0 }

[[timing.clock]]
name = "pipe_clk"
modes = ["func"]
period_ns = 0.8695
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# outline at RTL freeze: 346.896 x 298.080 um
[[goal]]
figure = "die_area_um2"
min = 103400
max = 103405
