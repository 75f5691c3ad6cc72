# tgen_top, functional mode. Times in ps, capacitances in fF.

# core_clk
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# axi_clk: core_clk divided by two outside, with its rising edges on every
# second core edge. Both clocks start at 0, so they stay related and the
# crossings between them are timed paths.
create_clock -name axi_clk -period 2000 [get_ports axi_clk]
set_clock_uncertainty -setup 30 [get_clocks axi_clk]
set_clock_uncertainty -hold 10 [get_clocks axi_clk]

# Scan enable held low in functional mode
set_case_analysis 0 [get_ports scan_en]

# Test mode held low, so the reset synchronizers work
set_case_analysis 0 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM Liberty is characterized at the typical corner only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_2048x39}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_2048x39}]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set axi [at_mean_arrival axi_clk]

# TX to the PHY
set_output_delay {*}$core -max 450 [get_ports {tx*_valid tx*_data[*] tx*_vc[*] tx*_seq[*] tx*_replay}]
set_output_delay {*}$core -min 0 [get_ports {tx*_valid tx*_data[*] tx*_vc[*] tx*_seq[*] tx*_replay}]
set_input_delay {*}$core -max 500 [get_ports tx*_ready]
set_input_delay {*}$core -min 0 [get_ports tx*_ready]

# Credit, ACK and NAK returns
set_input_delay {*}$core -max 500 [get_ports rx*]
set_input_delay {*}$core -min 0 [get_ports rx*]

# AXI4-Lite register port
set_input_delay {*}$axi -max 900 [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set_input_delay {*}$axi -min 0 [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set_output_delay {*}$axi -max 900 [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_output_delay {*}$axi -min 0 [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]

# Scan chains
set_input_delay {*}$core -max 500 [get_ports scan_in[*]]
set_input_delay {*}$core -min 0 [get_ports scan_in[*]]
set_output_delay {*}$core -max 500 [get_ports scan_out[*]]
set_output_delay {*}$core -min 0 [get_ports scan_out[*]]

# Resets are asynchronous at the pins and enter two-flop synchronizers that
# assert and release on their own clock. The path to the first stage keeps a
# bound of one core cycle.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n axi_rst_n}]

# No hold check on the resets, since they have no clock at the pins
set_false_path -hold -from [get_ports {core_rst_n axi_rst_n}]
