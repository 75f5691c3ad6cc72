# tgen_engine global placement, timing- and routability-driven
source flow/common.tcl
source flow/engine_settings.tcl

read_timing_views SS
read_db $::env(INPUT)
read_constraints $flow_sdc
read_parasitics_model
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_dont_use $dont_use

# A buffer at every port. Each TX bit then leaves its output register through
# one strong driver, and each input presents one pin to the top.
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_L
buffer_ports -outputs -buffer_cell BUFx6f_ASAP7_75t_L

# Fanout trees for scan_en, the reset and the stage enables before placement.
# Left to the placer's own repair, a net of 4,000 scan enables became a chain
# of 40 buffers.
repair_design -pre_placement

global_placement \
  -timing_driven \
  -routability_driven \
  -density $placement_density \
  -pad_left 1 \
  -pad_right 1

estimate_parasitics -placement
report_tns
report_wns
report_design_area

# Supply pins of the cells added here
global_connect

write_db $::env(OUTPUT)
