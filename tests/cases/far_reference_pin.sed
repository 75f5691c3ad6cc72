# The SS reference pin of core_clk moved to read_flit[58]_reg/CLK, the
# engine's latest core_clk register at SS, about 31 ps after the mean on
# engine run 7 after its recovery stage
/^set core /,/^}/s|^  SS {.*}$|  SS {read_flit[58]_reg/CLK}|
