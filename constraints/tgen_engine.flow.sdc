# tgen_engine, constraints of the place-and-route flow: the functional mode
# with scan_en left free, so that repair sees shift paths and the clock gates'
# test enable as well. Sign-off holds scan_en by case analysis in each mode.
source constraints/tgen_engine.func.sdc

# Scan enable free
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core -max 500 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
