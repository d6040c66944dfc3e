source flow/lib/common.tcl
source flow/lib/backend.tcl
source flow/lib/partitions.tcl

read_top_views {SS FF}
read_db $out/4_cts.odb
check_partition_lef
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_parasitics
top_routing_settings
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# GLOBAL ROUTE
timed pin_access
timed checked_global_route -congestion_iterations 30 -congestion_report_file $out/reports/congestion.rpt -verbose
write_congestion $out/grt_congestion.txt $out/reports/grt_congestion.txt
estimate_parasitics -global_routing
report_stage_timing $out/reports/grt_before_repair.txt "Timing at global route before repair, SS and FF"

# REPAIR AT GLOBAL ROUTE
# Every repair is followed by legalization and an incremental route of the
# nets that moved.
proc reroute {script} {
  global_route -start_incremental
  uplevel 1 $script
  move_cells_into_rows
  detailed_placement
  checked_global_route -end_incremental -congestion_report_file $::out/reports/congestion_repair.rpt
  estimate_parasitics -global_routing
}
reroute {timed repair_design {*}$repair_design_args}
reroute {timed repair_timing -setup -repair_tns 100 -max_passes 10 -sequence "unbuffer,sizeup,swap,vt_swap,buffer"}
reroute {timed repair_timing -hold -hold_margin $hold_margin}
check_placement
write_congestion $out/grt_congestion.txt $out/reports/grt_congestion.txt
report_stage_timing $out/reports/grt_timing.txt "Timing at global route, SS and FF, global-route parasitics"
report_clock_figures $out/reports/grt_clocks.txt "Clocks at global route, global-route parasitics"

# CHECKS AND REPORTS
global_connect
check_constrained
check_supplies
report_wire_length -summary -global_route > $out/reports/grt_wire_length.txt

write_db $out/5_1_grt.odb
finish_stage grt
