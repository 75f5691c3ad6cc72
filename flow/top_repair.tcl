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
