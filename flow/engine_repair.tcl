# tgen_engine repair after global placement: slew, capacitance and fanout,
# then setup at the slow corner
source flow/common.tcl
source flow/engine_settings.tcl

read_timing_views SS
read_db $::env(INPUT)
read_constraints $flow_sdc
read_parasitics_model
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_dont_use $dont_use
estimate_parasitics -placement

# Electrical repair in LVT only; buffers need no SLVT
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_design
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $dont_use

# Setup, with SLVT allowed on the paths that need it
repair_timing -setup -setup_margin 0 -repair_tns 100

report_check_types -max_slew -max_capacitance -max_fanout -violators
report_tns
report_wns
report_design_area

# Supply pins of the cells added here
global_connect

write_db $::env(OUTPUT)
