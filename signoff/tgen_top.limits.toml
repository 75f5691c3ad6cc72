# Brunig-TGEN top level: the specification's limits

kind = "block"
kit = "asap7"

# Ceiling at twice the planned 16,000 instances of the top's own logic
cells = 32000

[limits]
# Share of the 3% static drop budget that lies in the top's grid
ir_drop_pct = 2.5

[routing]
top_layer = "M7"

# Macro power for IR analysis
[power.macro_mw]
fakeram_256x64 = 3.0
fakeram7_2048x39 = 3.0

# Core clock
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

# AXI clock, core divided by two
[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.030]

# Scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# TX to the PHY, with its ready
[[timing.port]]
name = ["tx*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.45]

# Credit, ACK and NAK returns
[[timing.port]]
name = ["rx*"]
modes = ["func"]
input_ns = [0.0, 0.5]

# AXI4-Lite register port
[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

# Line rate, 256 Gb/s on every link
[[goal]]
figure = "bench_link_gbps"
min = 256

# NAK at the engine port to the first replayed flit at the TX port
[[goal]]
figure = "bench_max_replay_latency_cycles"
max = 7

# L outline around four engines at 54% starting utilization, channels of at
# most 12 um and the neighbour's notch, set at RTL freeze (bounding box)
[[goal]]
figure = "die_area_um2"
max = 101400
