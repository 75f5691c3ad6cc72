# tgen_top placement: global placement, repair, detailed placement
source flow/common.tcl
source flow/top_settings.tcl

read_timing_views SS
read_liberty $engine_lib
read_db $::env(INPUT)
read_constraints $flow_sdc
read_parasitics_model
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_dont_use $dont_use

# Tie cells, one for each few loads
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H

# Fanout trees for scan_en and the synchronized resets before placement
repair_design -pre_placement

# Global placement
global_placement \
  -timing_driven \
  -routability_driven \
  -density $placement_density \
  -pad_left 1 \
  -pad_right 1
estimate_parasitics -placement

# Scan stitching by location, which leaves the estimate behind the netlist
if {$scan_stitch ne ""} {
  source $scan_stitch
  estimate_parasitics -placement
}

# Repair
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin 20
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
