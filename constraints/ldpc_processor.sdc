# MODE
# signoff sets SIGNOFF_MODE for each mode. The implementation flow leaves it
# unset and gets func.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set periods {func 889 shift 10000}
if {![dict exists $periods $mode]} {
  error "ldpc_processor.sdc: unknown mode '$mode', expected one of [dict keys $periods]"
}

# CLOCKS
set period [dict get $periods $mode]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The register file has only a typical view, so it gets 10% in place of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# SCAN ENABLE
# Scan shift enable, low in func and high in shift.
set_case_analysis [dict get {func 0 shift 1} $mode] [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
# Timing views are written with SDC_NO_CLOCK_DRIVER=1, because
# write_timing_model would count the clock driver into every arc.
if {![info exists ::env(SDC_NO_CLOCK_DRIVER)] || $::env(SDC_NO_CLOCK_DRIVER) != 1} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
}
set_load 5 [all_outputs]

# PORT BUDGETS
# Each hop runs flop to flop between neighbouring instances: 0.40 T inside
# each partition and about 0.20 T of top wire, so either end sees 0.60 T.
set port_share 0.60
set port_delay [expr {$port_share * $period}]
set port_inputs [get_ports {hin_* cfg_word* rst_n scan_in*}]
set port_outputs [get_ports {hout_* scan_out*}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $port_delay $port_inputs
# Revised from the first flat timing, where the entry's hop into u_proc0 held
# by only 1.3 ps at FF: every input now keeps 20 ps of hold margin inside the
# partition against the clock skew between neighbouring instances.
set port_hold_margin 20
set_input_delay {*}$outside -min [expr {-$port_hold_margin}] $port_inputs
set_output_delay {*}$outside -max $port_delay $port_outputs
set_output_delay {*}$outside -min 0 $port_outputs
