# Shipki-AEC echo canceller macro: targets of the specification
kind = "block"
kit = "asap7"

# a ceiling at twice the estimate of 54,000 cells, since synthesis settings alone move the count by half
cells = 108000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram7_256x256 = 2.0
fakeram_256x128 = 1.2
fakeram7_128x64 = 0.5

[timing]
# a crossing or an asynchronous input is bounded by one core_clk period
max_delay_ns = 0.943

# functional mode: core_clk at SS 0.63 V 100 C, fab_clk asynchronous
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# scan shift: both clock pins driven at 100 MHz by the tester
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "fab_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# west edge: input stream from the adjacent DMA
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# east edge: output stream to the farther neighbour
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# north edge: AHB-Lite, clocks, resets and scan
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# sustained throughput and idle latency with two complex lanes, from the workload run
[[goal]]
figure = "bench_frame_cycles"
max = 2048

[[goal]]
figure = "bench_idle_latency_cycles"
max = 2400

# outline fixed at RTL freeze: 53% utilization at 1.6:1, die 275.62 x 171.99 um
[[goal]]
figure = "die_area_um2"
max = 47403.2
