# Sign-off of the engine partition
include = "signoff/tgen_engine.limits.toml"
design = "designs/tgen_engine.json"

[files]
synth = "build/synth/tgen_engine.v"
odb = "build/tgen_engine/recover.odb"
gds = "build/tgen_engine/recover.gds"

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

# The script store stands in the top, which the bench around the engine holds
[[macro]]
name = "fakeram7_2048x39"
lef = "build/platform/lef/fakeram7_2048x39.lef"
lib = "build/platform/lib/fakeram7_2048x39.lib"
model = ["model/macro/fakeram7_2048x39.sv"]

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
name = ["script_valid", "script_word*", "cfg_valid", "cfg_write", "cfg_addr*", "cfg_wdata*"]
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"

# The reset leaves the top's synchronizer register no earlier than 100 ps
# after the engine's mean clock (plan, port budgets)
[[timing.port]]
name = ["core_rst_n"]
input_ns = [0.1, 0.5]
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

# Reserved fields of the return words, and the opcode bit that only jump and
# stop words set, which the sequencer keeps for itself
[[allow]]
what = "unread_input"
names = ["rx_credit[3]", "rx_credit[4]", "rx_credit[5]", "rx_credit[6]", "rx_credit[7]",
  "rx_credit[16]", "rx_credit[17]", "rx_credit[18]", "rx_credit[19]", "rx_credit[20]",
  "rx_credit[21]", "rx_credit[22]", "rx_credit[23]", "rx_credit[24]", "rx_credit[25]",
  "rx_credit[26]", "rx_credit[27]", "rx_credit[28]", "rx_credit[29]", "rx_credit[30]",
  "rx_credit[31]", "rx_ack[12]", "rx_ack[13]", "rx_ack[14]", "rx_ack[15]", "rx_ack[16]",
  "rx_ack[17]", "rx_ack[18]", "rx_ack[19]", "rx_ack[20]", "rx_ack[21]", "rx_ack[22]", "rx_ack[23]",
  "rx_ack[24]", "rx_ack[25]", "rx_ack[26]", "rx_ack[27]", "rx_ack[28]", "rx_ack[29]", "rx_ack[30]",
  "rx_ack[31]", "rx_nak[12]", "rx_nak[13]", "rx_nak[14]", "rx_nak[15]", "rx_nak[16]", "rx_nak[17]",
  "rx_nak[18]", "rx_nak[19]", "rx_nak[20]", "rx_nak[21]", "rx_nak[22]", "rx_nak[23]", "rx_nak[24]",
  "rx_nak[25]", "rx_nak[26]", "rx_nak[27]", "rx_nak[28]", "rx_nak[29]", "rx_nak[30]", "rx_nak[31]",
  "script_word[31]"]
reason = "reserved bits of the credit, ACK and NAK words, and script bit 31, which is 1 only in jump and stop words that never reach the engine"

# Editor enables of the editors that FIELD_EDITORS = 2 leaves out
[[allow]]
what = "unread_input"
names = ["script_word[17]", "script_word[18]", "script_word[19]", "script_word[20]"]
reason = "burst-word enables of field editors 2 to 5, which the engine does not have with FIELD_EDITORS = 2"

# Engine events use codes 1 to 4 and 16 data bits
[[allow]]
what = "constant_output"
names = ["evt_code[3]", "evt_data[16]", "evt_data[17]", "evt_data[18]", "evt_data[19]",
  "evt_data[20]", "evt_data[21]", "evt_data[22]", "evt_data[23]", "evt_data[24]", "evt_data[25]",
  "evt_data[26]", "evt_data[27]", "evt_data[28]", "evt_data[29]", "evt_data[30]", "evt_data[31]",
  "evt_data[32]", "evt_data[33]", "evt_data[34]", "evt_data[35]", "evt_data[36]", "evt_data[37]",
  "evt_data[38]", "evt_data[39]", "evt_data[40]", "evt_data[41]", "evt_data[42]", "evt_data[43]"]
reason = "the event port's upper code bit and data bits 43:16 are reserved and driven 0"

# The withdrawn macro must stop the build
[[fault]]
name = "withdrawn_macro"
patch = "tests/faults/withdrawn_macro.patch"
command = "make synth-engine"
needs = ["build/platform/lib/*", "build/platform/lef/*"]
says = "fakeram_256x128, which is withdrawn"

# Hand-off views of the engine kept in the repository (written by
# make engine-views from the routed engine); each must equal the one just
# built. The netlist, parasitics and GDS are rebuilt, not committed.
[[rebuilt]]
committed = "views/tgen_engine/tgen_engine.lef"
built = "build/tgen_engine/handoff/tgen_engine.lef"

[[rebuilt]]
committed = "views/tgen_engine/tgen_engine_SS.lib"
built = "build/tgen_engine/handoff/tgen_engine_SS.lib"

[[rebuilt]]
committed = "views/tgen_engine/tgen_engine_TT.lib"
built = "build/tgen_engine/handoff/tgen_engine_TT.lib"

[[rebuilt]]
committed = "views/tgen_engine/tgen_engine_FF.lib"
built = "build/tgen_engine/handoff/tgen_engine_FF.lib"

[[rebuilt]]
committed = "views/tgen_engine/tgen_engine.sdc"
built = "build/tgen_engine/handoff/tgen_engine.sdc"
