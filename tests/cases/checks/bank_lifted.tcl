set bank [find_inst {g_bank\[5\].u_bank/u_mem}]
lassign [$bank getLocation] x y
move_inst $bank $x [expr {$y + [to_dbu 2.0]}]
