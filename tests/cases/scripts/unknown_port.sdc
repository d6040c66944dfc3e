# The clock is created on a port that the processor does not have.
create_clock -name clk -period 889 [get_ports core_clk]
