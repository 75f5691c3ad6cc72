# tgen_top repair after placement, and detailed placement
source flow/common.tcl
source flow/top_settings.tcl

read_timing_views SS
read_liberty $engine_lib
read_db $::env(INPUT)
read_constraints $flow_sdc
read_parasitics_model
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_dont_use $dont_use
estimate_parasitics -placement

# A buffer beside every pin but the clocks' and the AXI4-Lite port's, so
# that each pin sees one known input or driver. The AXI pins sit in the 5 um
# strip between the west edge and engine 0, and buffers at all of them
# overflowed M6 there at global routing in a trial of run 8; their inputs
# meet hold buffers and their outputs synthesis buffers, as in run 7.
# buffer_ports has no choice of ports, and remove_buffers took off every
# buffer of the design, not the ones named.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[string match s_axi_* $name] || $name in {core_clk axi_clk} || $net eq "NULL"
      || [$net getSigType] in {POWER GROUND} || ![llength [$net getITerms]]} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets [$net getName]] -location [list $x $y] \
    -buffer_name port_buffer_$port_buffers
  incr port_buffers
}
puts "repair: $port_buffers port buffers"

# Repair, to the 170 ps slew limit that global routing repairs to (see
# there), with the same margin: in run 9 that limit, first applied at global
# routing, found 1,542 slew misses and put 2,410 buffers on 1,414 nets in
# about 25 minutes of incremental routing, which placement's estimates do
# in a few.
set_max_transition 170 [current_design]
repair_design -slew_margin $route_slew_margin

# Port feeds buffered again along planned paths, before setup repair. The
# channel lines of the Z-shaped paths: the strips at the core's west, south
# and north edges, the channel between the engine columns, the one east of
# them, and the channel between the engine rows.
source flow/top_feeds.tcl
set engine_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tgen_engine"} {
    set b [$inst getBBox]
    lappend engine_boxes [list [expr {[$b xMin] / double($dbu)}] [expr {[$b yMin] / double($dbu)}] \
      [expr {[$b xMax] / double($dbu)}] [expr {[$b yMax] / double($dbu)}]]
  }
}
set xs [lsort -real -unique [concat {*}[lmap b $engine_boxes {list [lindex $b 0] [lindex $b 2]}]]]
set ys [lsort -real -unique [concat {*}[lmap b $engine_boxes {list [lindex $b 1] [lindex $b 3]}]]]
if {[llength $xs] != 4 || [llength $ys] != 4} {
  error "repair: engine columns and rows not found ($xs; $ys)"
}
set core [$block getCoreArea]
set channel_xs [list [expr {[$core xMin] / double($dbu) + 1.0}] [expr {([lindex $xs 1] + [lindex $xs 2]) / 2}] \
  [expr {[lindex $xs 3] + $halo + 1.0}]]
set channel_ys [list [expr {[$core yMin] / double($dbu) + 1.0}] [expr {([lindex $ys 1] + [lindex $ys 2]) / 2}] \
  [expr {[$core yMax] / double($dbu) - 1.0}]]
plan_port_feeds $feed_buffer $halo $channel_xs $channel_ys
estimate_parasitics -placement
repair_timing -setup -setup_margin 20 -skip_buffer_removal
estimate_parasitics -placement

# Detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Reports at SS with ideal clocks: the flow's constraints, then the
# functional mode, in which scan_en and test_mode are held at 0
set report [file rootname $::env(OUTPUT)].rpt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 5 -format full -digits 1 >> $report
set_case_analysis 0 [get_ports {scan_en test_mode}]
set file [open $report a]
puts $file "\nFunctional mode"
close $file
report_worst_slack -max -digits 1 >> $report
report_tns -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -format full -digits 1 >> $report
unset_case_analysis [get_ports {scan_en test_mode}]
report_design_area

write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def
write_verilog [file rootname $::env(OUTPUT)].v
