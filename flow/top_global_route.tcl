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

# Slew repaired to 170 ps rather than the library's 320. Extraction of run 7
# read the long single-load feeds in the channels up to 1.8 times the
# estimate of their global routes, from neighbouring bus wires, and 23 pins
# reached 321 to 375 ps at SS; the repair's slew margin never reached them.
# The limit also covers the engines' input pins, whose view has none.
set_max_transition 170 [current_design]
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_dont_use $dont_use

# Hold is repaired here to the settings' margin and the shift that hold
# takes from the estimates to extraction. On release 1.0 the top's register
# ends lost at most 2.9 ps (scan inputs), 4.0 ps (flop data) and 4.7 ps
# (SRAM inputs) at FF in 95 of 100 cases from the tree's estimates to
# extraction; the ECO stage repairs the tail to its own margin on extracted
# parasitics. The 12 ps taken before from the engine's global routes put a
# cell on about 3,500 same-leaf scan steps that need none at 10 ps.
set route_hold_shift 6
set hold_aim [expr {$route_hold_margin + $route_hold_shift}]

set report [file rootname $::env(OUTPUT)].rpt
set congestion [file rootname $::env(OUTPUT)]_congestion.rpt
file delete $report

# M6 is the only horizontal layer over the engines, between their supply
# straps, and the feeds and returns that cross engines 0 and 2 overflowed it
# at 25%: it keeps its whole capacity, as does M7.
set_global_routing_layer_adjustment M2-M5 $global_route_adjustment
set_global_routing_layer_adjustment M6-M7 0
# Twenty congestion iterations a round. In a trial of run 8, 50 a round
# took the first global route 52 minutes; with 5, run 8's first global
# route on the grid of commit 58b9713 ended with 667 overflows left on M6 and
# M7, almost all on M6 in the channel between the engine rows (y 170 to
# 180 um), where the grid now reaches 0.3 um from the engines.
set congestion_rounds 20
global_route -congestion_iterations $congestion_rounds -congestion_report_file $congestion -verbose {*}$global_route_timing

estimate_parasitics -global_routing

# Port budgets again, from the register nearest the mean on the routes'
# parasitics. Read before any parasitics, the SDC took a register that the
# wires then put about 50 ps after the mean (302.9 ps without wires, 550.7
# ps routed, against branch means of 499 to 509 ps), so every input budget
# started that much late and the feeds into the engines failed by up to
# 70.8 ps after repair.
read_constraints $flow_sdc
report_corners $corners $report "global route"

# Clock tree cells, dummy loads included, stay where the tree put them.
# Incremental routing gives a net that it reroutes no clock layers: in run 7
# a dummy load moved by 0.3 um in legalization, and its net (174 um from
# driver to far load) went from M5 to M7 onto M2 and M3, 143 ps later at FF.
report_clock_layers $report "global route"
set clock_cells [lock_clock_cells]

# Repair on the routes' parasitics; only the nets that moved are rerouted.
# Incremental routing starts before each repair, so that it hears of every
# net that the repair makes: started after a repair that had added 2,387
# buffers, it crashed in legalization, in its callback for dirty nets
# (trial of run 8).
global_route -start_incremental {*}$global_route_timing
repair_design -slew_margin $route_slew_margin
detailed_placement
global_route -end_incremental -congestion_report_file $congestion {*}$global_route_timing

estimate_parasitics -global_routing
global_route -start_incremental {*}$global_route_timing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
detailed_placement
global_route -end_incremental -congestion_report_file $congestion {*}$global_route_timing

# The detailed router takes the guides of a fresh global route, so that no
# clock net keeps a route that the repairs' incremental routing gave it
# without its layers
set_global_routing_layer_adjustment M2-M5 $global_route_adjustment
set_global_routing_layer_adjustment M6-M7 0
# Run 17's fresh route ended its 20 rounds with five gcells over capacity
# by one track each, on M6 over engine 2's north-east corner, where the
# feeds turn into the channels (GRT-0116); when that happens it is routed
# again with more rounds, and only a route without overflow goes on.
if {[catch {global_route -congestion_iterations $congestion_rounds -congestion_report_file $congestion \
      {*}$global_route_timing} message]} {
  puts "global_route: fresh route after $congestion_rounds rounds: $message; again with [expr {3 * $congestion_rounds}]"
  global_route -congestion_iterations [expr {3 * $congestion_rounds}] -congestion_report_file $congestion \
    {*}$global_route_timing
}
report_clock_layers $report "final global route"

# Hold is repaired on the fresh route, with the tree cells still locked, so
# that the incremental routing after it reroutes only data and leaf nets.
# Repaired before it, hold ended at the aim of 16 ps and read -5.8 ps at FF
# on the fresh route: a 130 um branch net in the channel east of engines 2
# and 3 (clknet_5_31_0_core_clk_east) went from 147 to 244 um of guides on
# a detour 30 um further east, and its registers came 30 ps later at SS.
estimate_parasitics -global_routing
global_route -start_incremental {*}$global_route_timing
repair_lockup_hold $hold_aim BUFx2_ASAP7_75t_L -global_routing

# Hold at both corners, in LVT buffers and delay cells. In run 6 this repair
# had not ended after 50 minutes (1,133 endpoints, -42 ps at FF), since that
# tree's core registers came 46 ps later at global routing than their
# estimate; on the tree of run 7 it took about three minutes.
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin $hold_aim -setup_margin $setup_margin
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $dont_use
detailed_placement
global_route -end_incremental -congestion_report_file $congestion {*}$global_route_timing

# Slew once more, for the nets rerouted around the hold buffers
estimate_parasitics -global_routing
global_route -start_incremental {*}$global_route_timing
repair_design -slew_margin $route_slew_margin
detailed_placement
global_route -end_incremental -congestion_report_file $congestion {*}$global_route_timing
check_placement -verbose
foreach inst $clock_cells {
  $inst setPlacementStatus PLACED
}

estimate_parasitics -global_routing
report_clock_arrival $corners $report
report_corners $corners $report "repaired"
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_top_cells global_route

# Supply pins of the cells added here
global_connect

write_db $::env(OUTPUT)
