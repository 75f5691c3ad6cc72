# tgen_engine: settings of the flow, by stage. Sizes in um.

set design tgen_engine
set flow_sdc constraints/tgen_engine.flow.sdc

# Floorplan: outline, macros and keep-outs
set utilization 0.54
set core_margin 1.08
set macro_halo 2.0
set pin_channel 12.0
set back_gap 4.0
set south_band 15.12
set template_keepout 4.0
set tap_distance 25

# Macro origins on a 2.16 um grid: 8 rows of 0.27, and 45 tracks of M4
# (0.048), so that every SRAM pin lies on an M4 track
set macro_grid 2.16

# Pins: south and north edges on M5, east edge on M4
set vertical_pin_layer M5
set horizontal_pin_layer M4

# Power grid. The M5 straps stand twice as close as the M6 ones, since the
# rails between them dropped most under the output stage and in the SRAM
# channels.
set rail_pitch 0.54
set strap_pitch 5.4
set m5_strap_pitch 2.7
set supply_pin_layer M6

# Placement and repair
set routing_layers M2-M5
set clock_routing_layers M4-M5
set max_routing_layer M5
set placement_density 0.65
set dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQ* DFFASRHQNx1_* DHLx* DLLx*
}

# Scan chains, each a snake through bands of 10 rows
set scan_chains 8
set scan_band 2.7

# Clock tree: BUFx12 throughout, its wires estimated at the RC of M5, on
# which it is routed
set clock_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5

# SRAM clocks, in ps. The SRAMs are clocked ahead of the registers' mean,
# so that their inputs' 50 ps of hold takes few buffers. Their read data
# comes 218 ps after the clock, which leaves that lead no hold risk.
set sram_clock_lead 50
set clock_tap_tries 6

# Repair after the tree, in ps. The hold margin covers the 4 to 6 ps by
# which hold inside the block reads worse in flat timing at the top.
set setup_margin 0
set hold_margin 6

# Routing. Repair at global routing keeps margins for what detailed
# routing takes: extracted slew came out up to 10% above the routes'
# estimate. Hold at FF fell by 5 to 7 ps from the global routes to
# extraction (run 6 and the fanout trial), and flat timing at the top reads
# it 4 to 6 ps worse again, so the repair aims 16 ps above zero.
set global_route_adjustment 0.25
set route_slew_margin 20
set route_hold_margin 16
set route_max_fanout 40
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
