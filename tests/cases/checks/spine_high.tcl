# The upper row moves up by 2 um.
foreach index {4 5 6 7} {
  set inst [find_inst u_proc$index]
  lassign [$inst getLocation] x y
  move_inst $inst $x [expr {$y + [to_dbu 2.0]}]
}
