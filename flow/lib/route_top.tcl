source flow/lib/common.tcl
source flow/lib/backend.tcl
source flow/lib/partitions.tcl
source flow/lib/spine_top.tcl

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
# CUGR routes the hops straight along the spine, where FastRoute detoured
# them and still overflowed M6. The spine's overflow is settled by spreading
# its guides afterwards. Timing is not repaired here, since CUGR has no
# incremental route (GRT-0703) and the resizer cannot build a tree from some
# of its routes (RSZ-0074).
timed pin_access
timed checked_global_route -use_cugr -allow_congestion -congestion_report_file $out/reports/congestion.rpt
estimate_parasitics -global_routing
check_placement
report_stage_timing $out/reports/grt_timing.txt "Timing at global route, SS and FF, global-route parasitics"
report_clock_figures $out/reports/grt_clocks.txt "Clocks at global route, global-route parasitics"

# WIRE LENGTH
# Taken before the second route, which leaves only the detoured nets' routes.
# The report goes to the log only with a redirection, and -file writes one
# line a net for the nets named with -net, so the output is captured.
set handle [open $out/reports/grt_wire_length.txt w]
puts $handle [capture {report_wire_length -summary -global_route}]
close $handle
check_wire_layers $out/reports/grt_wire_length.txt

# SPINE LAYERS
# The congestion map is written once the spine's guides are spread, so that
# it shows what detailed routing will follow. The second route replaces the
# router's own routes with those of the detoured nets alone, so timing is
# reported before it.
write_congestion $out/grt_congestion_routed.txt $out/reports/grt_congestion_routed.txt
reroute_detoured_nets
estimate_parasitics -global_routing
report_stage_timing $out/reports/grt_timing_rerouted.txt "Timing at global route after the detoured and trunk nets were routed again"
report_clock_figures $out/reports/grt_clocks_rerouted.txt "Clocks at global route after the trunk was routed again"
spread_spine_guides
check_spine_guides
write_congestion $out/grt_congestion.txt $out/reports/grt_congestion.txt

# CHECKS AND REPORTS
global_connect
check_constrained
check_supplies

write_db $out/5_1_grt.odb
finish_stage grt
