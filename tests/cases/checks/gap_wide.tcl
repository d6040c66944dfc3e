# u_proc3 moves 2 um east.
set inst [find_inst u_proc3]
lassign [$inst getLocation] x y
move_inst $inst [expr {$x + [to_dbu 2.0]}] $y
