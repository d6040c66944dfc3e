source flow/lib/common.tcl
source flow/lib/scan.tcl

read_views
read_db $out/2_floorplan.odb
read_constraints $::env(SDC)
set_parasitics
routing_settings
set_dont_use $dont_use_cells

# NETLIST PREPARATION
# Synthesis buffers are removed so the placer sees the real nets. Every load of
# a constant gets its own tie cell, and every port its own buffer.
timed remove_buffers
repair_tie_fanout -separation 0 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 0 TIEHIx1_ASAP7_75t_L/H
timed buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# GLOBAL PLACEMENT
timed global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left 1 -pad_right 1

# REPAIR AND LEGALIZE
# Design repair runs again after legalization, which lengthens some nets.
timed buffer_constant_net scan_en 24 BUFx4_ASAP7_75t_L BUFx12f_ASAP7_75t_L
estimate_parasitics -placement
timed repair_design {*}$repair_design_args
if {$repair_setup} {
  timed repair_timing -setup -skip_last_gasp -repair_tns $repair_tns_percent -max_passes $repair_passes \
    -sequence "unbuffer,sizeup,swap,vt_swap,buffer"
}
timed move_cells_into_rows
timed detailed_placement
estimate_parasitics -placement
timed repair_design {*}$repair_design_args
move_cells_into_rows
timed detailed_placement
# No optimize_mirroring here: it breaks ties of equal wire length by the
# session's memory layout, so two builds of one commit flipped other cells.
check_placement
estimate_parasitics -placement

# CHECKS AND REPORTS
global_connect
check_constrained
check_macros $macro_orients
check_supplies
source flow/lib/report.tcl
report_placed_timing $out/reports/place_timing.txt

write_db $out/3_place.odb
write_layout 3_place
finish_stage place
