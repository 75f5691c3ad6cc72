# tgen_engine timing model at one corner (CORNER: SS, TT or FF), in a
# session of its own: with several corners loaded, the fast model would get
# the slow clock-to-output
source flow/common.tcl
source flow/engine_settings.tcl

set corner $::env(CORNER)
read_timing_views $corner
read_db $::env(INPUT)
read_constraints constraints/tgen_engine.views.sdc
read_parasitics_model
estimate_parasitics -placement

write_timing_model -library_name tgen_engine_$corner -cell_name tgen_engine $::env(OUTPUT)
