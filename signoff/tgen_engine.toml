# Sign-off of the engine partition
include = "signoff/tgen_engine.limits.toml"
design = "designs/tgen_engine.json"

[files]
synth = "build/synth/tgen_engine.v"
odb = "build/tgen_engine/detail.odb"

[platform]
lef = ["build/platform/lef/asap7_tech_1x_201209.lef", "build/platform/lef/asap7sc7p5t_28_L_1x_220121a.lef", "build/platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]
gds = ["build/platform/gds/asap7sc7p5t_28_L_220121a.gds", "build/platform/gds/asap7sc7p5t_28_SL_220121a.gds"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/tgen_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tgen_engine.shift.sdc"]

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

# Port budgets of the engine, derived from the top's in the plan
[[timing.port]]
name = ["core_clk"]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = ["tx_valid", "tx_data*", "tx_vc*", "tx_seq*", "tx_replay"]
output_ns = [0.0, 0.6]
load_ff = 50

[[timing.port]]
name = ["tx_ready", "rx_*"]
input_ns = [0.0, 0.65]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = ["core_rst_n", "script_valid", "script_word*", "cfg_valid", "cfg_write", "cfg_addr*", "cfg_wdata*"]
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = ["script_taken", "cfg_rvalid", "cfg_rdata*", "stat_*", "evt_*"]
output_ns = [0.0, 0.5]
load_ff = 50

# Scan ports, timed in both modes
[[timing.port]]
name = ["scan_in*"]
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 0.5]
load_ff = 50

# Scan is inserted after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after floorplanning and global placement"
