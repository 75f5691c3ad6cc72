# Brunig-TGEN engine partition: the specification's limits

kind = "block"
kit = "asap7"

# Ceiling at twice the planned 23,000 instances
cells = 46000

[limits]
# Share of the 3% static drop budget that lies inside the engine
ir_drop_pct = 0.5

[routing]
top_layer = "M5"

# Macro power for IR analysis
[power.macro_mw]
fakeram_256x64 = 3.0
fakeram7_64x256 = 4.0

# Core clock
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

# Scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Line rate, 256 Gb/s on every link
[[goal]]
figure = "bench_link_gbps"
min = 256

# NAK at the engine port to the first replayed flit at the TX port
[[goal]]
figure = "bench_max_replay_latency_cycles"
max = 7

# Outline at the starting utilization of 54%, set at RTL freeze:
# (cell area with scan flops + macro area) / 0.54, with the pin margin
[[goal]]
figure = "die_area_um2"
max = 15800
