# tgen_top, constraints for its timing views: the clocks alone. No driving
# cell, no load, and no derates or uncertainty, which the chip applies to
# the views itself.

# core_clk
create_clock -name core_clk -period 1000 [get_ports core_clk]

# axi_clk, core_clk divided by two outside, rising with it at 0
create_clock -name axi_clk -period 2000 [get_ports axi_clk]
