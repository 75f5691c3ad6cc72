# tgen_engine fill, the final database, and timing at SS and FF on
# extracted parasitics
source flow/common.tcl
source flow/engine_settings.tcl
source flow/engine_backend.tcl

set corners {SS FF}
read_corner_views $corners
read_db $::env(INPUT)

filler_placement $fill_cells
global_connect
check_placement -verbose

# The database and DEF go out before extraction, which drops the router's
# patches
set final [file rootname $::env(OUTPUT)]
write_db $::env(OUTPUT)
write_def $final.def
write_verilog -remove_cells $fill_cells $final.v

set ::clock_tree_built 1
read_constraints $flow_sdc
read_extracted_parasitics $corners $final.spef
# Port budgets again on the extracted parasitics, so that their reference
# is the register that sign-off picks
read_constraints $flow_sdc
write_sdc -no_timestamp $final.sdc

set report $final.rpt
file delete $report
report_clock_arrival $corners $report
report_clock_layers $report "detailed routes"
report_corners $corners $report "flow"
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Functional mode, with scan_en held low
set_case_analysis 0 [get_ports scan_en]
report_corners $corners $report "functional"
unset_case_analysis [get_ports scan_en]
report_cells final
