source flow/lib/common.tcl
source flow/lib/backend.tcl

read_corner_views {SS FF}
read_db $out/5_3_eco.odb
set router_report $out/reports/eco_drc.rpt
set summary_title "Routed processor, extracted parasitics"
source flow/lib/finish_common.tcl

finish_stage final
