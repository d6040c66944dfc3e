set box [[find_inst u_proc2] getBBox]
set x [expr {[$box xMin] + [to_dbu 50.0]}]
set y [expr {[$box yMax] + [to_dbu 5.0]}]
move_pin llr_valid M5 $x $y [expr {$x + [to_dbu 0.024]}] [expr {$y + [to_dbu 0.24]}]
