# tgen_top: settings of the flow, by stage. Sizes in um.

set design tgen_top
set flow_sdc constraints/tgen_top.flow.sdc

# Engine views, which a development run may take from elsewhere
set engine_views build/tgen_engine/views
if {[info exists ::env(ENGINE_VIEWS)]} {
  set engine_views $::env(ENGINE_VIEWS)
}
set engine_lef $engine_views/tgen_engine.lef
set engine_lib $engine_views/tgen_engine_SS.lib

# Floorplan: margins, channels and halos
set core_margin 1.08
set channel 10.0
set halo 2.0
set edge_west 5.0
set edge_south 5.0
set edge_north 5.0
set lower_leg 171.0
set pin_channel 10.0
set tap_distance 25
# Reach of the fixed-filler keep-out around the core's inner notch corner (um)
set notch_keepout 3.24

# Pins: west and east edges on M6, TX on M5
set horizontal_pin_layer M6
set vertical_pin_layer M5

# Power grid and bumps
set rail_pitch 0.54
set strap_pitch 5.4
set bridge_pitch 5.4
set mesh_pitch 10.0
set mesh_width 2.0
set bump_pitch 50.0
set bump_origin 25.0
set pad_size 16.0

# Scan: the scripts that swap the flops after the floorplan and stitch the
# chains after global placement, and the lockup latch at a change of clock
set scan_insert flow/top_scan.tcl
set scan_stitch flow/top_stitch.tcl
set scan_chains 8
set scan_lockup_cell DLLx1_ASAP7_75t_L

# Placement and repair
set routing_layers M2-M7
set clock_routing_layers M6-M7
set placement_density 0.6
set dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQ* DFFASRHQNx1_* DHLx* DLLx*
}

# Clock trees: BUFx12 throughout, their wires estimated at the RC of M4,
# and BUFx4 as the delay step that aligns the branches. On the tree of run 6
# the mean arrivals at SS were 553.8 ps (core_clk registers) and 525.5 ps
# (axi_clk) at global routing; estimated with M6's RC, which run 6 built on,
# they were 507.7 and 518.0, with M5's 528.6 and 517.7, with M4's 548.0 and
# 519.2. The core tree came out 46 ps late, and its hold repair at the tree
# stage missed the crossings from axi_clk at FF by up to 42 ps.
# Run 7 routed the tree on M4 to M7 as estimated at M4, and its long
# branch nets, which run in the channels beside the engines, went partly
# onto M2 in detailed routing where M4 was full: leaf inputs behind them
# came up to 16 ps later after extraction than on the global routes while
# the rest came 20 to 30 ps earlier, and hold missed by up to 43 ps. The
# branch nets now take M6 and M7 only (global routing gives the layer range
# to nets that drive buffers, not to the leaf nets), above the channels'
# signal traffic, and the tree is estimated at M6.
set clock_buffer BUFx12_ASAP7_75t_L
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_wire_layer M6

# SRAM clocks, in ps and um. The SRAMs are clocked ahead of the registers'
# mean, so that their inputs' 50 ps of hold takes few buffers, on a tree net
# driven from near their pin.
set sram_clock_lead 50
set sram_clock_reach 60
set clock_tap_tries 6

# Repair after the tree, in ps. The hold margin covers the 4 to 6 ps by
# which hold reads worse in flat timing.
set setup_margin 0
set hold_margin 6

# Routing, with the margins of the engine's flow for what detailed routing
# takes
set global_route_adjustment 0.25
# Layer assignment that weighs resistance, for the quarter of the nets with
# the least slack. Run 15's long feeds lay on M2 and M3 in the channels
# (rx0_ack[11]: 85 um on M2 along the south edge, 85 ps for one stage);
# global routing of run 15's database again with the flags for a tenth of
# the nets, no repair, took the worst setup at SS from -160.2 to -99.2 ps
# and the AXI read data registers from -88.3 to +9.6 ps. In run 16, with a
# tenth, the upper engines' TX feeds, which have slack, still ran 180 um
# down the channels on M3 (up to 483 ps of slew).
set global_route_timing {-resistance_aware -critical_nets_percentage 25}
# Port feeds, buffered again along planned paths (flow/top_feeds.tcl)
set feed_buffer BUFx12f_ASAP7_75t_L
set route_slew_margin 20
set route_hold_margin 10
# Hold repair on the routed database's extracted parasitics, with room for
# the 7 to 9 ps by which flat timing read hold worse than the engines'
# timing models at the engines' outputs (flat timing of top run 7)
set eco_hold_margin 10
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
