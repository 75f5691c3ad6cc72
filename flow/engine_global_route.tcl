# tgen_engine global routing, and repair at SS and FF with its parasitics
source flow/common.tcl
source flow/engine_settings.tcl
source flow/engine_backend.tcl

set corners {SS FF}
read_corner_views $corners
read_db $::env(INPUT)
set ::clock_tree_built 1
read_constraints $flow_sdc
read_parasitics_model
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_dont_use $dont_use

set report [file rootname $::env(OUTPUT)].rpt
set congestion [file rootname $::env(OUTPUT)]_congestion.rpt
file delete $report

# ASAP7 has no antenna rules, so there is nothing to repair for them
set_global_routing_layer_adjustment $routing_layers $global_route_adjustment
global_route -congestion_report_file $congestion -verbose

estimate_parasitics -global_routing
# Port budgets again, from the register nearest the mean on the routes'
# parasitics, as sign-off picks it: read before any wire, they count from a
# register that the wires put elsewhere, and the engine's port paths read
# about 9 ps better than at sign-off (run 9)
read_constraints $flow_sdc
report_corners $corners $report "global route"
report_clock_layers $report "global route"

# Clock tree cells stay where the tree put them. Incremental routing gives
# a net that it reroutes no clock layers, and a tree cell moved by
# legalization takes its nets onto M2 and M3.
set clock_cells [lock_clock_cells]

# Repair on the routes' parasitics; only the nets that moved are rerouted.
# The select of the template hold register (108 loads) reached 347 ps of
# slew at FF after detailed routing while its global route read 146 ps, so
# high fanout is split here rather than left to the wire.
set_max_fanout $route_max_fanout [current_design]
repair_design -slew_margin $route_slew_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin $route_hold_margin -setup_margin $setup_margin
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $dont_use
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion

# Slew once more: the nets rerouted around the hold buffers left some scan
# enable branches over their limit
estimate_parasitics -global_routing
repair_design -slew_margin $route_slew_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
check_placement -verbose
foreach inst $clock_cells {
  $inst setPlacementStatus PLACED
}

# The repairs' incremental routing left clock nets that it rerouted off the
# clock layers (run 6: guides mostly on M2 and M3), so the detailed router
# takes the guides of a fresh global route
global_route -congestion_report_file $congestion
report_clock_layers $report "final global route"

estimate_parasitics -global_routing
read_constraints $flow_sdc
report_clock_arrival $corners $report
report_corners $corners $report "repaired"
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_cells global_route

# Supply pins of the cells added here
global_connect

write_db $::env(OUTPUT)
