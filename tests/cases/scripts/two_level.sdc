# The two-level self-test design at a period that every path meets.
create_clock -name clk -period 1000 [get_ports clk]
set_input_delay 20 -clock clk [get_ports a]
set_output_delay 0 -clock clk [get_ports y]
