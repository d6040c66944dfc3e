# CHAIN STITCHING
# A stand-in for the real stitch: scan flops are dealt to the chains in name
# order. At the top, chains 0 to 7 continue from u_proc7 through the clk
# flops and chain 8 holds the pclk flops. With mixed set, the first pclk flop
# goes to chain 0 instead.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    set input [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]
    set net [[$cell findITerm $input] getNet]
  }
  return ""
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return [$iterm getNet]
    }
  }
  error "no output net on [$inst getName]"
}

proc port_net {name} {
  set bterm [find_port $name]
  if {[$bterm getNet] eq "NULL"} {
    $bterm connect [odb::dbNet_create $::block selftest_$name]
  }
  return [$bterm getNet]
}

# The last net of a chain drives the scan output, through its port buffer if
# there is one.
proc attach_output {name net} {
  set bterm [find_port $name]
  set driver [expr {[$bterm getNet] eq "NULL" ? "NULL" : [[$bterm getNet] getFirstOutput]}]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    $input disconnect
    $input connect $net
  } else {
    $bterm disconnect
    $bterm connect $net
  }
}

proc stitch_chains {count {mixed 0}} {
  set top [expr {$count == 9}]
  set flops {}
  foreach inst [$::block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops [list [$inst getName] $inst]
    }
  }
  set chains [dict create]
  set dealt 0
  foreach item [lsort -index 0 $flops] {
    set inst [lindex $item 1]
    if {$top && [clock_port $inst] eq "pclk"} {
      set chain 8
      if {$mixed} {
        set chain 0
        set mixed 0
      }
    } else {
      set chain [expr {$dealt % ($top ? 8 : $count)}]
      incr dealt
    }
    dict lappend chains $chain $inst
  }
  for {set chain 0} {$chain < $count} {incr chain} {
    if {$top && $chain < 8} {
      set net [[[find_inst u_proc7] findITerm scan_out\[$chain\]] getNet]
    } else {
      set net [port_net scan_in\[$chain\]]
    }
    foreach inst [expr {[dict exists $chains $chain] ? [dict get $chains $chain] : {}}] {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $net
      set net [output_of $inst]
    }
    attach_output scan_out\[$chain\] $net
  }
}
