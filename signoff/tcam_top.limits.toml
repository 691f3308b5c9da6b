kind = "block"
kit = "asap7"
cells = 24000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x64 = 1.5 }

[[timing.clock]]
name = "pipe_clk"
modes = ["func"]
period_ns = 0.8695
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = "key_*"
modes = ["func"]
input_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 0.335]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "hdr_in*"
modes = ["func"]
input_ns = [0.0, 0.455]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "hdr_out*"
modes = ["func"]
output_ns = [0.0, 0.455]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 1.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 1.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_lookups_per_mcycle"
min = 991667

[[goal]]
figure = "bench_key_to_result_cycles"
max = 14

[[goal]]
figure = "bench_hdr_bus_cycles"
min = 2
max = 2

# outline at RTL freeze: 738.288 x 660.960 um
[[goal]]
figure = "die_area_um2"
min = 487975
max = 487985
