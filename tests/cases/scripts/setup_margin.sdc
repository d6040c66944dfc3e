# The processor's own constraints with 500 ps of setup uncertainty, which
# no path meets.
source constraints/ldpc_processor.sdc
set_clock_uncertainty -setup 500 [get_clocks clk]
