kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 2.3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x32 = 2.0

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["adc_*"]
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["dec_*"]
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["ring_in_*"]
modes = ["func"]
input_pct = [0, 45]

[[timing.port]]
name = ["ring_out_*"]
modes = ["func"]
output_pct = [0, 45]

[[timing.port]]
name = ["dec_*", "ring_out_*"]
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_symbols_per_cycle"
min = 32

[[goal]]
figure = "bench_latency_cycles"
max = 11

[[goal]]
figure = "bench_adapt_round_cycles"
max = 1536

# outline from the starting utilizations (tiles 58%, the top's own logic 52%),
# the memories with their keep-outs and plain channels of at most 12 um, at 2:1
[[goal]]
figure = "die_area_um2"
max = 58000
