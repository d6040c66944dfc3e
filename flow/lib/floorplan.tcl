source flow/lib/common.tcl
source flow/lib/scan.tcl

read_views
read_verilog $out/1_synth.v
link_design $design

source flow/$::env(BLOCK)/eco.tcl

source flow/$::env(BLOCK)/floorplan.tcl

global_connect
check_macros $macro_orients
check_supplies
report_design_area
report_utilization $out/reports/floorplan_area.txt

write_db $out/2_floorplan.odb
finish_stage floorplan
