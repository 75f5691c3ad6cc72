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

# Power grid
set rail_pitch 0.54
set strap_pitch 5.4
set supply_pin_layer M6

# Placement and repair
set routing_layers M2-M5
set clock_routing_layers M4-M5
set max_routing_layer M5
set placement_density 0.65
set dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQ* DFFASRHQNx1_* DHLx* DLLx*
}
