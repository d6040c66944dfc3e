# LEGALIZATION
# A stage that sets cells_into_rows moves the cells that stand off the rows
# into them first.
proc legalize {} {
  if {$::cells_into_rows} {
    move_cells_into_rows
  }
  timed detailed_placement
}

# CLOCK BUFFERS
proc new_buffer {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc drive {inst name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

# MACRO CLOCK PINS
# The clock pins of the banks or the partitions leave the clock net, and the
# stage feeds them apart from the tree.
proc detach_macro_clock_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend pins $iterm
    }
  }
  foreach iterm $pins {
    $iterm disconnect
  }
  return $pins
}

# CLOCK GATE CLONES
# Every clock gate serves flops across the whole die, while the placer keeps it
# beside its enable logic. Its subtree was then so deep that enable paths lost
# a quarter of the period to skew. Each gate is cloned for every tile of the
# die that holds its flops, at most a few dozen flops a clone, and each clone
# is a strong gate at the centre of its flops that drives them unbuffered.
# In the top a gated flop east of the column's edge stops the stage.
proc clone_clock_gates {{column_edge {}}} {
  set block [ord::get_db_block]
  set tile [expr {round($::clock_gate_tile * [$block getDbUnitsPerMicron])}]
  set gate_master [[ord::get_db] findMaster $::clock_gate_cell]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set clones 0
  foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    set tiles [dict create]
    foreach iterm [$gated getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] ok x y
        if {$column_edge ne "" && $x > $column_edge} {
          error "cts: [$gate getName] gates a flop beyond the column"
        }
        dict lappend tiles [expr {$x / $tile}],[expr {$y / $tile}] [list $iterm $x $y]
      }
    }
    set groups {}
    foreach key [lsort [dict keys $tiles]] {
      set sinks [lsort -integer -index 1 [dict get $tiles $key]]
      set parts [expr {([llength $sinks] + $::clock_gate_sinks - 1) / $::clock_gate_sinks}]
      for {set part 0} {$part < $parts} {incr part} {
        set first [expr {$part * [llength $sinks] / $parts}]
        set last [expr {($part + 1) * [llength $sinks] / $parts - 1}]
        lappend groups [lrange $sinks $first $last]
      }
    }
    $gate swapMaster $gate_master
    set index 0
    foreach sinks $groups {
      if {$index == 0} {
        set clone $gate
      } else {
        set clone [odb::dbInst_create $block $gate_master [$gate getName]_$index]
        foreach pin {CLK ENA SE} {
          [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block [$gated getName]_$index]
        [$clone findITerm GCLK] connect $net
        foreach sink $sinks {
          [lindex $sink 0] disconnect
          [lindex $sink 0] connect $net
        }
        incr clones
      }
      set x [tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]]
      set y [tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]]
      $clone setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
      $clone setPlacementStatus PLACED
      incr index
    }
  }
  puts "clock gates: [llength $gates] gates, $clones clones added"

  # The clones load the enable and scan enable nets of their originals. Those
  # nets are repaired with the case analysis lifted, as in the scan stage. The
  # constraints are read again once the tree is built.
  unset_case_analysis [get_ports scan_en]
  estimate_parasitics -placement
  timed repair_design {*}$::repair_design_args
  legalize
}

# TREE
proc build_clock_tree {nets args} {
  estimate_parasitics -placement
  timed clock_tree_synthesis -root_buf $::clock_root_buffer -buf_list $::clock_buffers \
    -sink_clustering_enable {*}$args -clk_nets $nets
}

# SCAN REORDER
# Chains stitched by location hop between flops of different subtrees, and a
# thousand SI pins then missed hold. A band of a chain keeps its flops, but
# inside windows along it, taken west to east or for direction -1 east to
# west, it now runs from the latest clock leaf to the earliest, so that a hop
# rarely ends on a later clock than it starts from. Flops on one leaf follow
# their x or y, as axis says. The band is rewired from its first flop's scan
# input to the sink; the result is the drivers of its old hops.
proc reorder_scan_band {band sink direction ends mean axis} {
  set window [expr {round($::scan_window * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set first_net [[[lindex $band 0] findITerm SI] getNet]
  set stale {}
  foreach inst [lrange $band 1 end] {
    lappend stale [[[$inst findITerm SI] getNet] getFirstOutput]
  }
  lappend stale [[$sink getNet] getFirstOutput]

  set leaf_arrival [dict create]
  set keyed {}
  foreach inst $band {
    set clock_pin [$inst findITerm CLK]
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    lassign [$clock_pin getAvgXY] ok x y
    set column [expr {$direction * ($x / $window)}]
    set key $column,[[$clock_pin getNet] getName]
    if {![dict exists $leaf_arrival $key] || $arrival > [dict get $leaf_arrival $key]} {
      dict set leaf_arrival $key $arrival
    }
    lappend keyed [list $inst $column $key [expr {$axis eq "x" ? $x : $y}] $arrival]
  }
  # {inst column leaf_arrival leaf position arrival}
  set sorted {}
  foreach entry $keyed {
    lassign $entry inst column key position arrival
    lappend sorted [list $inst $column [dict get $leaf_arrival $key] $key $position $arrival]
  }
  set sorted [lsort -integer -index 4 $sorted]
  set sorted [lsort -index 3 $sorted]
  set sorted [lsort -real -decreasing -index 2 $sorted]
  set sorted [lsort -integer -index 1 $sorted]

  # The chain's ends time against the scan ports, whose budget counts from
  # the mean arrival, so each end named is the flop of its window nearest the
  # mean.
  foreach end $ends {
    set column [lindex $sorted [expr {$end eq "first" ? 0 : "end"}] 1]
    set best {}
    set position 0
    foreach entry $sorted {
      if {[lindex $entry 1] == $column} {
        set offset [expr {abs([lindex $entry 5] - $mean)}]
        if {$best eq "" || $offset < [lindex $best 1]} {
          set best [list $position $offset]
        }
      }
      incr position
    }
    set entry [lindex $sorted [lindex $best 0]]
    set sorted [lreplace $sorted [lindex $best 0] [lindex $best 0]]
    set sorted [expr {$end eq "first" ? [linsert $sorted 0 $entry] : [linsert $sorted end $entry]}]
  }

  set net $first_net
  foreach entry $sorted {
    set si [[lindex $entry 0] findITerm SI]
    $si disconnect
    $si connect $net
    set net [[[lindex $entry 0] findITerm QN] getNet]
  }
  $sink disconnect
  $sink connect $net
  return $stale
}
