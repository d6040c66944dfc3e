source flow/lib/common.tcl
source flow/lib/backend.tcl

read_corner_views {SS FF}
read_db $out/4_cts.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_parasitics
routing_settings
set_dont_use $dont_use_cells

# GLOBAL ROUTE
timed pin_access
timed global_route -congestion_iterations 30 -congestion_report_file $out/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing $out/reports/grt_before_repair.txt "Timing at global route before repair, SS and FF"

# REPAIR AT GLOBAL ROUTE
# Every repair is followed by legalization and an incremental route of the
# nets that moved. Extracted parasitics of the routed block read setup and
# hold about 6 ps worse than the global routes, and one net of 46 loads that
# passed here read 330 ps of slew at SS and 358 ps at FF against 320, so all
# are repaired with a margin here.
set setup_margin 15
set slew_margin 25
set cap_margin 10
set hold_repair_margin [expr {$hold_margin + 6}]
proc reroute {script} {
  global_route -start_incremental
  uplevel 1 $script
  detailed_placement
  global_route -end_incremental -congestion_report_file $::out/reports/congestion_repair.rpt
  estimate_parasitics -global_routing
}
# The scan enable nets are repaired with the case analysis lifted, as in the
# earlier stages, and it is then set again to the value of func.
unset_case_analysis [get_ports scan_en]
reroute {timed repair_design -slew_margin $slew_margin -cap_margin $cap_margin}
set_case_analysis 0 [get_ports scan_en]
reroute {timed repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 10 \
  -sequence "unbuffer,sizeup,swap,vt_swap,buffer"}
reroute {timed repair_timing -hold -hold_margin $hold_repair_margin}
check_placement
report_stage_timing $out/reports/grt_timing.txt "Timing at global route, SS and FF, global-route parasitics"

# CHECKS AND REPORTS
global_connect
check_constrained
check_supplies
set wire_length [capture {report_wire_length -summary -global_route}]
if {![regexp -line {^M[0-9]+\s+[0-9.]+um} $wire_length]} {
  error "CHECK wire length: the global route's report has no layer"
}
set handle [open $out/reports/grt_wire_length.txt w]
puts $handle $wire_length
close $handle

write_db $out/5_1_grt.odb
finish_stage grt
