source flow/lib/common.tcl
source flow/lib/backend.tcl

read_views
read_db $out/5_1_grt.odb
routing_settings

# DETAILED ROUTE
# Signals route on M2 to M6, as set for global routing, and reach the cells'
# pins on M1. The router's own checker must end with no violation.
# The router's passes may end early, so that a route that stalls on a few
# markers still leaves a database to repair.
set route_args {}
if {[info exists ::env(ROUTE_END_PASS)]} {
  lappend route_args -droute_end_iter $::env(ROUTE_END_PASS)
}
set_thread_count $::env(ROUTE_THREADS)
timed detailed_route -output_drc $out/reports/route_drc.rpt -output_maze $out/maze.log \
  -drc_report_iter_step 10 -verbose 1 {*}$route_args
set_thread_count $::env(THREADS)
check_antennas -report_file $out/reports/antennas.txt
if {[catch {check_route_report $out/reports/route_drc.rpt} message]} {
  write_db $out/5_2_route_unclean.odb
  error $message
}

# CHECKS AND REPORTS
global_connect
check_placement
check_macros $macro_orients
check_supplies
set handle [open $out/reports/route_wire_length.txt w]
puts $handle [capture {report_wire_length -summary -detailed_route}]
close $handle

write_db $out/5_2_route.odb
finish_stage route
