# tgen_top global routing, and repair at SS and FF with its parasitics
source flow/common.tcl
source flow/top_settings.tcl
source flow/top_backend.tcl

set corners {SS FF}
read_top_views $corners
read_db $::env(INPUT)
set ::clock_tree_built 1
read_constraints $flow_sdc
read_parasitics_model
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_dont_use $dont_use

set report [file rootname $::env(OUTPUT)].rpt
set congestion [file rootname $::env(OUTPUT)]_congestion.rpt
file delete $report

# M6 is the only horizontal layer over the engines, between their supply
# straps, and the feeds and returns that cross engines 0 and 2 overflowed it
# at 25%: it keeps its whole capacity, as does M7.
set_global_routing_layer_adjustment M2-M5 $global_route_adjustment
set_global_routing_layer_adjustment M6-M7 0
global_route -congestion_report_file $congestion -verbose

estimate_parasitics -global_routing
report_corners $corners $report "global route"

# Repair on the routes' parasitics; only the nets that moved are rerouted
repair_design -slew_margin $route_slew_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_lockup_hold $route_hold_margin BUFx2_ASAP7_75t_L -global_routing

# No general hold repair here. On the routes' parasitics it found 1,133
# endpoints (-42 ps at FF) and had not ended after 50 minutes on one
# thread, so hold is repaired after the tree only, and what the routes
# move stays for the final timing to show.
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion

# Slew once more, for the nets rerouted around the hold buffers
estimate_parasitics -global_routing
repair_design -slew_margin $route_slew_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
check_placement -verbose

estimate_parasitics -global_routing
report_clock_arrival $corners $report
report_corners $corners $report "repaired"
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_top_cells global_route

# Supply pins of the cells added here
global_connect

write_db $::env(OUTPUT)
