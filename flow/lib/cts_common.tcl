# CONSTRAINTS AFTER THE TREE
# The port budgets move to the registers' mean arrival once the tree is built.
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage_timing $out/reports/cts_before_repair.txt "Timing after the clock tree before repair, SS and FF"

# REPAIR
timed repair_design {*}$repair_design_args
timed repair_timing -setup -setup_margin $repair_setup_margin -repair_tns 100 -max_passes 10 \
  -sequence "unbuffer,sizeup,swap,vt_swap,buffer"
timed repair_timing -hold -hold_margin $hold_margin
legalize
# No optimize_mirroring here: it breaks ties of equal wire length by the
# session's memory layout, so two builds of one commit flipped other cells.
check_placement
estimate_parasitics -placement

# CHECKS AND REPORTS
global_connect
check_constrained
check_macros $macro_orients
check_supplies
report_stage_timing $out/reports/cts_timing.txt "Timing after the clock tree, SS and FF, placement parasitics"
