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

# Pins: west and east edges on M6, TX on M5
set horizontal_pin_layer M6
set vertical_pin_layer M5

# Power grid and bumps
set rail_pitch 0.54
set strap_pitch 5.4
set bridge_pitch 10.8
set mesh_pitch 10.0
set mesh_width 1.6
set bump_pitch 50.0
set bump_origin 25.0
set pad_size 16.0

# Scan: the scripts that swap the flops after the floorplan and stitch the
# chains after global placement
set scan_insert ""
set scan_stitch ""

# Placement and repair
set routing_layers M2-M7
set clock_routing_layers M4-M7
set placement_density 0.6
set dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQ* DFFASRHQNx1_* DHLx* DLLx*
}
