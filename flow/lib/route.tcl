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
# nets that moved.
proc reroute {script} {
  global_route -start_incremental
  uplevel 1 $script
  detailed_placement
  global_route -end_incremental -congestion_report_file $::out/reports/congestion_repair.rpt
  estimate_parasitics -global_routing
}
reroute {timed repair_design}
reroute {timed repair_timing -setup -repair_tns 100 -max_passes 10 -sequence "unbuffer,sizeup,swap,vt_swap,buffer"}
reroute {timed repair_timing -hold -hold_margin $hold_margin}
check_placement
report_stage_timing $out/reports/grt_timing.txt "Timing at global route, SS and FF, global-route parasitics"

# CHECKS AND REPORTS
global_connect
check_constrained
check_supplies
report_wire_length -summary -global_route > $out/reports/grt_wire_length.txt

write_db $out/5_1_grt.odb
finish_stage grt
