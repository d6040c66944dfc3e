# Instance of flop INDEX of chain CHAIN in the chain file named by SCAN_CHAINS.
proc chain_flop {chain index} {
  set handle [open $::env(SCAN_CHAINS)]
  set current -1
  set position 0
  while {[gets $handle line] >= 0} {
    if {[regexp {^chain (\d+) } $line -> current]} {
      set position 0
      continue
    }
    if {$current == $chain && $position == $index} {
      close $handle
      set inst [[ord::get_db_block] findInst $line]
      if {$inst eq "NULL"} {
        error "no instance $line"
      }
      return $inst
    }
    incr position
  }
  close $handle
  error "chain $chain has no flop $index"
}
