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

# Multicycle from both over the 10 ns of the shift clock: ten periods at
# registers of the core clock, five at those of the AXI clock (2 ns), setup
# only, with the hold check kept at the launch edge. Both are counted in
# the capturing clock's periods (-end), since OpenSTA counts a hold
# multicycle in the launching clock's by default.
# Proof: sign-off holds scan_en and test_mode by case analysis in both
# modes, so no signed-off path starts at either; scan_en changes only
# between shift and capture, with the tester's shift clock of 100 MHz
# (10 ns, both clocks). At one core period, run 9's repair at global
# routing chased -84.5 ps on 1,118 scan-enable endpoints for about an hour
# and left the functional setup unread behind them.
set scan_ports [get_ports {scan_en test_mode}]
set_multicycle_path -setup -end 10 -from $scan_ports -to [get_clocks core_clk]
set_multicycle_path -hold -end 9 -from $scan_ports -to [get_clocks core_clk]
set_multicycle_path -setup -end 5 -from $scan_ports -to [get_clocks axi_clk]
set_multicycle_path -hold -end 4 -from $scan_ports -to [get_clocks axi_clk]
