read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach lib {SEQ SIMPLE AO OA INVBUF} {
  read_liberty build/top/lib/$lib.lib
}
read_verilog build/top/timing_netlist.v
link_design ldpc_decoder

create_clock -name clk -period 889 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_groups -asynchronous -group clk -group pclk
set_input_delay 400 -clock clk [get_ports {llr_*}]
set_output_delay 355 -clock clk [get_ports {pay_*}]
set_input_delay 4500 -clock pclk [get_ports {apb_*}]
set_output_delay 4500 -clock pclk [get_ports {apb_*}]
set_case_analysis 0 [get_ports scan_en]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]

# No placement: high fanout nets are buffered and wires count as zero.
set_max_fanout 16 [current_design]
repair_design -buffer_gain 4.0

report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -digits 1 -fields {fanout}
report_wns
report_tns
