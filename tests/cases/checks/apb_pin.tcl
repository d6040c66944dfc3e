# An APB pin moves along the north edge to above u_proc6.
set x [expr {[[[find_inst u_proc6] getBBox] xMin] + [to_dbu 30.0]}]
lassign [pin_box {apb_pwdata[0]}] layer x0 y0 x1 y1
move_pin {apb_pwdata[0]} $layer $x $y0 [expr {$x + $x1 - $x0}] $y1
