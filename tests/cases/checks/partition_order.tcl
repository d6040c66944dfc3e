set first [find_inst u_proc1]
set second [find_inst u_proc2]
lassign [$first getLocation] x1 y1
lassign [$second getLocation] x2 y2
move_inst $first $x2 $y2
move_inst $second $x1 $y1
