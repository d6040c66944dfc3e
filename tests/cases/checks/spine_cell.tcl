set spine_x [expr {[[[find_inst u_proc1] getBBox] xMin] + [to_dbu 20.0]}]
set spine_y [expr {[[[find_inst u_proc1] getBBox] yMax] + [to_dbu 2.7]}]
move_inst [first_logic_cell] $spine_x $spine_y
