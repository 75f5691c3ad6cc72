# tgen_engine, scan shift mode. Times in ps, capacitances in fF.

# core_clk
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Scan enable held high while shifting
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM Liberty is characterized at the typical corner only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]

# Port drivers and loads. Every output is loaded as the longest top route,
# about 255 um for link 1's TX bus on the top floorplan (182 um down and 73 um
# across), at M6's 0.176 fF/um (the larger of M6 and M7 in the platform's RC)
# plus the 5 fF port load of the top.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 50 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# TX to the PHY
set_output_delay {*}$core -max 600 [get_ports {tx_valid tx_data[*] tx_vc[*] tx_seq[*] tx_replay}]
set_output_delay {*}$core -min 0 [get_ports {tx_valid tx_data[*] tx_vc[*] tx_seq[*] tx_replay}]
set_input_delay {*}$core -max 650 [get_ports tx_ready]
set_input_delay {*}$core -min 0 [get_ports tx_ready]

# Credit, ACK and NAK returns
set_input_delay {*}$core -max 650 [get_ports rx_*]
set_input_delay {*}$core -min 0 [get_ports rx_*]

# Feeds from the top: reset, script, register access
set_input_delay {*}$core -max 500 [get_ports {core_rst_n script_valid script_word[*] cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$core -min 0 [get_ports {script_valid script_word[*] cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]

# The reset comes from the top's synchronizer register through its reset
# buffer tree, at least 300 ps after the engine's clock pin at FF on top
# run 7. With -min 0 the engine put 130 ps of hold buffers on it, which
# made flat setup from that register miss by 5.3 ps.
set_input_delay {*}$core -min 100 [get_ports core_rst_n]

# Feeds to the top: script, register access, statistics, events
set_output_delay {*}$core -max 500 [get_ports {script_taken cfg_rvalid cfg_rdata[*] stat_* evt_*}]
set_output_delay {*}$core -min 0 [get_ports {script_taken cfg_rvalid cfg_rdata[*] stat_* evt_*}]

# Scan chains, which pass between the top and the engines
set_input_delay {*}$core -max 500 [get_ports scan_in[*]]
set_input_delay {*}$core -min 0 [get_ports scan_in[*]]
set_output_delay {*}$core -max 500 [get_ports scan_out[*]]
set_output_delay {*}$core -min 0 [get_ports scan_out[*]]
