# tgen_engine timing model and parasitics at one corner (CORNER: SS, TT or
# FF), in a session of its own: with several corners loaded, the fast model
# would get the slow clock-to-output
source flow/common.tcl
source flow/engine_settings.tcl

set corner $::env(CORNER)
read_timing_views $corner
read_db $::env(INPUT)
read_constraints constraints/tgen_engine.views.sdc
set_propagated_clock [all_clocks]

# ASAP7 has one set of extraction rules, so the three corners' SPEF agree
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/openroad/rcx_patterns.rules
write_spef $::env(SPEF)
read_spef $::env(SPEF)

write_timing_model -library_name tgen_engine_$corner -cell_name tgen_engine $::env(OUTPUT)
