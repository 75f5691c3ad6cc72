# tgen_top, constraints of the place-and-route flow: the functional mode with
# scan_en and test_mode left free, so that repair sees shift paths and the
# clock gates' test enable as well. Sign-off holds both by case analysis.
source constraints/tgen_top.func.sdc

# Scan enable and test mode free. They are static in functional use and
# change only at 100 MHz in shift, so the flow gives them no external delay:
# with 500 ps, repair chased 270 ps of setup into the engines' clock-gate
# test enables that no signed-off mode has.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_input_delay {*}$core -max 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]
