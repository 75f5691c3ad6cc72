# tgen_top extraction of a routed database into one SPEF file (INPUT, SPEF),
# in a session of its own: extract_parasitics drops the router's patches
# from the database in memory, so a stage that writes its database after
# reading parasitics has them made here
source flow/common.tcl
read_physical_views
read_db $::env(INPUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/openroad/rcx_patterns.rules
write_spef $::env(SPEF)
