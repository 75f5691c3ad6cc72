# tgen_top global placement and scan stitching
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

# The repairs run in a session of their own: after stitching in the same
# session repair_design crashed (a segmentation fault in its driver loop),
# and it ran cleanly on the stitched database read afresh.
write_db $::env(OUTPUT)
