# Sign-off of the top level, with the four hardened engines
# The bump feed points come from the power-grid stage (flow/top_bumps.tcl)
include = ["signoff/tgen_top.limits.toml", "signoff/tgen_top.bumps.toml"]
design = "designs/tgen_top.json"

# axi_clk is core_clk divided by two outside the block, both at phase 0
related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/synth/tgen_top.v"
odb = "build/tgen_top/final.odb"
gds = "build/tgen_top/final.gds"

[platform]
lef = ["build/platform/lef/asap7_tech_1x_201209.lef", "build/platform/lef/asap7sc7p5t_28_L_1x_220121a.lef", "build/platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]
gds = ["build/platform/gds/asap7sc7p5t_28_L_220121a.gds", "build/platform/gds/asap7sc7p5t_28_SL_220121a.gds"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/tgen_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tgen_top.shift.sdc"]

# Corners of the flavours used; the SRAM views are typical only
[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

# The hardened engine, by its views
[[macro]]
name = "tgen_engine"
lef = "build/tgen_engine/handoff/tgen_engine.lef"
gds = "build/tgen_engine/recover.gds"
lib = { slow = "build/tgen_engine/handoff/tgen_engine_SS.lib", typical = "build/tgen_engine/handoff/tgen_engine_TT.lib", fast = "build/tgen_engine/handoff/tgen_engine_FF.lib" }

# SRAMs, with our own models of the release's read rules
[[macro]]
name = "fakeram_256x64"
lef = "build/platform/lef/fakeram_256x64.lef"
lib = "build/platform/lib/fakeram_256x64.lib"
model = ["model/macro/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
lef = "build/platform/lef/fakeram7_64x256.lef"
lib = "build/platform/lib/fakeram7_64x256.lib"
model = ["model/macro/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_2048x39"
lef = "build/platform/lef/fakeram7_2048x39.lef"
lib = "build/platform/lib/fakeram7_2048x39.lib"
model = ["model/macro/fakeram7_2048x39.sv"]

# Drivers and loads; the budgets are the specification's
[[timing.port]]
name = ["core_clk", "axi_clk"]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = ["tx*_valid", "tx*_data*", "tx*_vc*", "tx*_seq*", "tx*_replay"]
output_ns = [0.0, 0.45]
load_ff = 5

[[timing.port]]
name = ["tx*_ready", "rx*"]
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = ["s_axi_awvalid", "s_axi_awaddr*", "s_axi_wvalid", "s_axi_wdata*", "s_axi_wstrb*", "s_axi_bready", "s_axi_arvalid", "s_axi_araddr*", "s_axi_rready"]
input_ns = [0.0, 0.9]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = ["s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_bresp*", "s_axi_arready", "s_axi_rvalid", "s_axi_rdata*", "s_axi_rresp*"]
output_ns = [0.0, 0.9]
load_ff = 5


# Scan ports, timed in both modes
[[timing.port]]
name = ["scan_in*"]
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 0.5]
load_ff = 5

# Asynchronous resets: a driver, and no budget (set_max_delay bounds them)
[[timing.port]]
name = ["core_rst_n", "axi_rst_n"]
driver = "BUFx2_ASAP7_75t_L"

# Asynchronous resets into the two-flop synchronizers
[timing]
max_delay_ns = 1.0

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into a two-flop synchronizer on its own clock"

# Scan is inserted after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after floorplanning and global placement"

# Lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "negative-level lockup latches where a scan chain changes clock, inserted by the stitch stage"

# AXI4-Lite port (interface specification, register port)
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "responses are OKAY (0) or SLVERR (2) only, so bit 0 of both is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "addresses are word aligned and the two low address bits are ignored"

# Hand-off views of the top kept in the repository (written by make
# top-views from the routed top); each must equal the one just built. The
# netlist, parasitics and GDS are rebuilt, not committed.
[[rebuilt]]
committed = "views/tgen_top/tgen_top.lef"
built = "build/tgen_top/views/tgen_top.lef"

[[rebuilt]]
committed = "views/tgen_top/tgen_top_SS.lib"
built = "build/tgen_top/views/tgen_top_SS.lib"

[[rebuilt]]
committed = "views/tgen_top/tgen_top_TT.lib"
built = "build/tgen_top/views/tgen_top_TT.lib"

[[rebuilt]]
committed = "views/tgen_top/tgen_top_FF.lib"
built = "build/tgen_top/views/tgen_top_FF.lib"

[[rebuilt]]
committed = "views/tgen_top/tgen_top.sdc"
built = "build/tgen_top/views/tgen_top.sdc"
