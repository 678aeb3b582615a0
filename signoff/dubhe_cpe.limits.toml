kind = "block"
kit = "ihp-sg13g2"

# planned size is about 31,000 cells as placed; the bar is twice that
cells = 62000

[[corner]]
name = "slow_1p08V_125C"

[[corner]]
name = "typ_1p20V_25C"

[[corner]]
name = "fast_1p32V_m40C"

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clocks by mode

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 9.943
uncertainty_ns = [0.05, 0.27]

# clk divided by two outside the block; 50.29 MHz is that frequency rounded
[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 19.886
uncertainty_ns = [0.05, 0.27]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.27]

# port budgets by interface and mode

[[timing.port]]
name = "fft_*"
modes = ["func"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = "ce_*"
modes = ["func"]
output_ns = [0.0, 4.6]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 9.1]
output_ns = [0.0, 9.1]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 15

# throughput and latency from the sustained workload

[[goal]]
figure = "bench_carriers_per_cycle"
min = 1.0

[[goal]]
figure = "bench_latency_cycles"
max = 52

# outline fixed at RTL freeze: the L on a 2,488 um square, whose core makes
# the synthesized cells and the eight macros 53% of it
[[goal]]
figure = "die_area_um2"
max = 6190144
