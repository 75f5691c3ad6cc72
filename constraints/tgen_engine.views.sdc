# tgen_engine, constraints for its timing views: the clock alone. No driving
# cell, so that the clock port's driver is not counted into every arc, no
# load, since the model's tables span the loads, and no derates or
# uncertainty, which the top applies to the views itself.

# core_clk
create_clock -name core_clk -period 1000 [get_ports core_clk]
