source flow/lib/common.tcl
source flow/lib/backend.tcl
source flow/lib/partitions.tcl

read_top_views {SS FF}
read_db $out/5_3_eco.odb
check_partition_lef
set router_report $out/reports/eco_drc.rpt
set summary_title "Routed top, extracted parasitics, partition views from $proc_views"
source flow/lib/finish_common.tcl

# TOP REPORTS
report_clock_figures $out/reports/final_clocks.txt "Routed clocks, extracted parasitics"
check_wire_layers $out/reports/final_wire_length.txt

finish_stage final
