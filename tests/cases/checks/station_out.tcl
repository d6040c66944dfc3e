# The reset register of column 2 moves into the gap of column 1.
set inst [find_inst u_rst_station2/rst_n_out_reg]
lassign [$inst getLocation] x y
move_inst $inst [expr {[[[find_inst u_proc1] getBBox] xMin] - [to_dbu 5.4]}] $y
