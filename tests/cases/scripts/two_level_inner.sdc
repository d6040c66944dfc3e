# The two-level self-test design at 200 ps: the paths through the block's
# pins and the top's ports meet it, the buffer chain between the block's two
# registers misses it at SS.
create_clock -name clk -period 200 [get_ports clk]
set_input_delay 20 -clock clk [get_ports a]
set_output_delay 0 -clock clk [get_ports y]
