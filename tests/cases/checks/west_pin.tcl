# An LLR pin moves from the west edge to the north edge above the column.
set die [$block getDieArea]
set x [to_dbu 40.008]
move_pin {llr_data[0]} M5 $x [expr {[$die yMax] - [to_dbu 0.24]}] [expr {$x + [to_dbu 0.024]}] [$die yMax]
