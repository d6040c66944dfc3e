# Swap every plain flop for its scan twin by odb, since scan_replace crashes on this kit.
# SDFH keeps the QN output of DFFHQN, so D, CLK and QN move over unchanged.
# SI is tied to the flop's own QN until the chains are stitched after placement,
# which keeps the load on QN close to the stitched one.
proc swap_scan_flops {enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set old_master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([123])_(ASAP7_75t_[A-Z]+)$} $old_master -> edge size suffix]} {
      continue
    }
    set master [$db findMaster SDF${edge}x${size}_$suffix]
    if {$master eq "NULL"} {
      error "scan swap: no scan twin for $old_master"
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set new [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
      [$new findITerm $pin] connect $net
    }
    if {![dict exists $nets QN]} {
      set output [odb::dbNet_create $block ${name}_qn]
      [$new findITerm QN] connect $output
      dict set nets QN $output
    }
    [$new findITerm SE] connect $enable_net
    [$new findITerm SI] connect [dict get $nets QN]
    incr swapped
  }
  set left {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && ![string match SDF* [[$inst getMaster] getName]]} {
      lappend left [[$inst getMaster] getName]
    }
  }
  puts "scan swap: $swapped flops swapped, [llength $left] other sequential cells left ([lsort -unique $left])"
  return $swapped
}

# The scan enable is held constant in func, so repair never buffers it. Its
# loads are split in halves across their longer side until each group has at
# most $fanout, and each group gets one buffer at its centre, level by level
# until one buffer drives the rest. The upper levels drive long wires, so they
# get the stronger trunk buffer and a third of the fanout.
proc split_loads {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set xs [lsort -integer [lmap load $loads {lindex $load 1}]]
  set ys [lsort -integer [lmap load $loads {lindex $load 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_loads [lrange $sorted $half end] $size]]
}

proc buffer_constant_net {net_name fanout leaf_buffer trunk_buffer} {
  set block [ord::get_db_block]
  set root [$block findNet $net_name]
  set level 0
  while {1} {
    set loads {}
    foreach iterm [$root getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $iterm $x $y]
      }
    }
    if {[llength $loads] <= 1} {
      break
    }
    set master [[ord::get_db] findMaster [expr {$level == 0 ? $leaf_buffer : $trunk_buffer}]]
    set size [expr {$level == 0 ? $fanout : max(2, $fanout / 3)}]
    set index 0
    foreach group [split_loads $loads $size] {
      set net [odb::dbNet_create $block ${net_name}_l${level}_$index]
      set buffer [odb::dbInst_create $block $master ${net_name}_buf_l${level}_$index]
      set sum_x 0
      set sum_y 0
      foreach load $group {
        lassign $load iterm x y
        $iterm disconnect
        $iterm connect $net
        incr sum_x $x
        incr sum_y $y
      }
      [$buffer findITerm A] connect $root
      [$buffer findITerm Y] connect $net
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      incr index
    }
    incr level
  }
  puts "buffer tree on $net_name: $level levels"
}
