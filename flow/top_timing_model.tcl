# tgen_top timing model and parasitics at one corner (CORNER: SS, TT or FF),
# in a session of its own, on the engines' view of that corner
source flow/common.tcl
source flow/top_settings.tcl
source flow/top_backend.tcl

set corner $::env(CORNER)
read_timing_views $corner
read_liberty $engine_views/tgen_engine_$corner.lib
read_db $::env(INPUT)
read_constraints constraints/tgen_top.views.sdc
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/openroad/rcx_patterns.rules
write_spef $::env(SPEF)
read_spef $::env(SPEF)

write_timing_model -library_name tgen_top_$corner -cell_name tgen_top $::env(OUTPUT)
