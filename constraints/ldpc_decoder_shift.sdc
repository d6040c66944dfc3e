# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# Shift mode, both clocks at 100 MHz.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
# Timing views are written with SDC_NO_CLOCK_DRIVER=1, because
# write_timing_model would count the clock driver into every arc.
if {![info exists ::env(SDC_NO_CLOCK_DRIVER)] || $::env(SDC_NO_CLOCK_DRIVER) != 1} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk pclk}]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# CLK PORTS
# Chains 0 to 7 end on clk flip-flops and take the budgets of the LLR and
# payload ports.
set outside [at_mean_arrival clk]
set clk_inputs [get_ports {llr_* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set clk_outputs [get_ports {pay_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$outside -max 400 $clk_inputs
set_input_delay {*}$outside -min 0 $clk_inputs
set_output_delay {*}$outside -max 355 $clk_outputs
set_output_delay {*}$outside -min 0 $clk_outputs

# PCLK PORTS
# Chain 8 holds the pclk flip-flops and takes the APB budget.
set apb_outside [at_mean_arrival pclk]
set pclk_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[8]}]
set pclk_outputs [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[8]}]
set_input_delay {*}$apb_outside -max 4500 $pclk_inputs
set_input_delay {*}$apb_outside -min 0 $pclk_inputs
set_output_delay {*}$apb_outside -max 4500 $pclk_outputs
set_output_delay {*}$apb_outside -min 0 $pclk_outputs

# ASYNCHRONOUS RESETS
# rst_n and presetn reach only the reset synchronizers, rst_n in both domains.
# Their delay is bounded to 889 ps, one func period of clk, in every mode.
set_max_delay -ignore_clock_latency 889 -from [get_ports {rst_n presetn}]
# Removal is not checked, because each synchronizer releases in its own domain.
set_false_path -hold -from [get_ports {rst_n presetn}]

# CLOCK CROSSINGS
# pclk to clk: the configuration registers, the commit request and status
# acknowledge toggles, CTRL.ENABLE and the synchronized APB reset. The bound
# of 889 ps keeps each configuration bit ahead of the synchronized commit
# request that qualifies it.
set_max_delay -ignore_clock_latency 889 -from [get_clocks pclk] -to [get_clocks clk]
# Hold is not checked between unrelated clocks.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# clk to pclk: the status snapshot, the status request and commit acknowledge
# toggles, bounded to 889 ps as well.
set_max_delay -ignore_clock_latency 889 -from [get_clocks clk] -to [get_clocks pclk]
# Hold is not checked between unrelated clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
