source flow/lib/common.tcl
source flow/lib/backend.tcl

read_corner_views {SS FF}
read_db $out/4_1_scan.odb
read_constraints $::env(SDC)
set_parasitics
routing_settings
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# BANK CLOCKS
# The tree builder gives macros a tree of their own, which clocked the banks
# well before the flops. Their clock pins leave the clock net here and join
# the register tree once it is built.
set bank_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend bank_pins $iterm
  }
}
foreach iterm $bank_pins {
  $iterm disconnect
}

# CLOCK GATE CLONES
# Every clock gate serves flops across the whole die, while the placer keeps it
# beside its enable logic. Its subtree was then so deep that enable paths lost
# a quarter of the period to skew. Each gate is cloned for every tile of the
# die that holds its flops, at most a few dozen flops a clone, and each clone
# is a strong gate at the centre of its flops that drives them unbuffered.
set tile [expr {round($clock_gate_tile * [$block getDbUnitsPerMicron])}]
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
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
      dict lappend tiles [expr {$x / $tile}],[expr {$y / $tile}] [list $iterm $x $y]
    }
  }
  set groups {}
  foreach key [lsort [dict keys $tiles]] {
    set sinks [lsort -integer -index 1 [dict get $tiles $key]]
    set parts [expr {([llength $sinks] + $clock_gate_sinks - 1) / $clock_gate_sinks}]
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
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
      incr sum_x [lindex $sink 1]
      incr sum_y [lindex $sink 2]
    }
    $clone setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
    $clone setPlacementStatus PLACED
    incr index
  }
}
puts "clock gates: [llength $gates] gates, $clones clones added"

# The clones' SE pins load the scan enable nets of their originals. Those nets
# are repaired with the case analysis lifted, as in the scan stage. The
# constraints are read again once the tree is built.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
timed repair_design
timed detailed_placement

# TREE
estimate_parasitics -placement
timed clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets -clk_nets [$clock_net getName]

# Each bank gets a clock buffer of its own beside its pins, since its two
# pins take 50 fF, which on a leaf net delayed the banks by 100 ps. The buffer
# is fed from the ungated tree at the level whose arrival brings the bank
# closest to the flops' median arrival.
set parent_of [dict create]
set leaves {}
set nets [list $clock_net]
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      dict set parent_of $output $net
      foreach load [$output getITerms] {
        if {[string match SDF* [[[$load getInst] getMaster] getName]]} {
          lappend leaves $inst
          break
        }
      }
      lappend next $output
    }
  }
  set nets $next
}
if {[llength $leaves] == 0} {
  error "cts: no leaf buffer of the ungated tree drives flops"
}

proc distance {inst iterm} {
  set box [$inst getBBox]
  lassign [$iterm getAvgXY] ok x y
  return [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
}

proc median_arrival {pins} {
  set arrivals {}
  foreach pin $pins {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set arrivals [lsort -real $arrivals]
  return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

set dbu [$block getDbUnitsPerMicron]
set bank_buffer [[ord::get_db] findMaster [lindex $clock_buffers end]]
set bank_buffer_offset 1.5
set banks {}
foreach iterm $bank_pins {
  dict lappend banks [$iterm getInst] $iterm
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set target [median_arrival [all_registers -clock_pins]]
dict for {bank pins} $banks {
  set pin [lindex $pins 0]
  set best [lindex $leaves 0]
  foreach leaf $leaves {
    if {[distance $leaf $pin] < [distance $best $pin]} {
      set best $leaf
    }
  }
  set name [regsub -all {[^A-Za-z0-9_]+} [$bank getName] _]
  set buffer [odb::dbInst_create $block $bank_buffer clkbuf_bank_$name]
  set net [odb::dbNet_create $block clknet_bank_$name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  # The buffer stands in the full rows just north of its bank. In the channel
  # beside the pins its current dropped the supply there by 1.06%, against
  # the 0.6% allowed.
  lassign [$pin getAvgXY] ok x y
  $buffer setLocation $x [expr {[[$bank getBBox] yMax] + round($bank_buffer_offset * $dbu)}]
  $buffer setPlacementStatus PLACED

  set tap [[$best findITerm A] getNet]
  set chosen {}
  while {1} {
    [$buffer findITerm A] connect $tap
    estimate_parasitics -placement
    set offset [expr {[median_arrival [get_pins [$bank getName]/*clk]] - $target}]
    if {$chosen eq "" || abs($offset) < abs([lindex $chosen 1])} {
      set chosen [list $tap $offset]
    }
    if {$offset < 0 || ![dict exists $parent_of $tap]} {
      break
    }
    set tap [dict get $parent_of $tap]
  }
  lassign $chosen tap offset
  [$buffer findITerm A] connect $tap
  puts [format "bank clock %s: fed from %s, %.1f ps from the flops' median" [$bank getName] [$tap getName] $offset]
}
timed detailed_placement

# SCAN REORDER
# Chains stitched by location hop between flops of different subtrees, and a
# thousand SI pins then missed hold. Each chain keeps its flops, but inside
# windows along its band it now runs from the latest clock leaf to the
# earliest, so that a hop rarely ends on a later clock than it starts from.
estimate_parasitics -placement
set window [expr {round($scan_window * $dbu)}]
set arrivals {}
foreach pin [all_registers -clock_pins] {
  lappend arrivals [get_property $pin arrival_max_rise]
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set chain_index 0
set stale {}
foreach chain [trace_scan_chains] {
  set flops [lindex $chain 0]
  set output [$block findInst scan_output_$chain_index]
  foreach inst [lrange $flops 1 end] {
    lappend stale [[[$inst findITerm SI] getNet] getFirstOutput]
  }
  lappend stale [[[$output findITerm A] getNet] getFirstOutput]

  set leaf_arrival [dict create]
  set keyed {}
  foreach inst $flops {
    set clock_pin [$inst findITerm CLK]
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    lassign [$clock_pin getAvgXY] ok x y
    set key [expr {$x / $window}],[[$clock_pin getNet] getName]
    if {![dict exists $leaf_arrival $key] || $arrival > [dict get $leaf_arrival $key]} {
      dict set leaf_arrival $key $arrival
    }
    lappend keyed [list $inst [expr {$x / $window}] $key $x $y]
  }
  set sorted {}
  foreach entry $keyed {
    lassign $entry inst column key x y
    lappend sorted [list $inst $column [dict get $leaf_arrival $key] $key $x $y]
  }
  set sorted [lsort -integer -index 4 $sorted]
  set sorted [lsort -index 3 $sorted]
  set sorted [lsort -real -decreasing -index 2 $sorted]
  set sorted [lsort -integer -index 1 $sorted]

  # The chain's ends time against the scan ports, whose budget counts from
  # the mean arrival, so each end is the flop of its window nearest the mean.
  foreach end {first last} {
    set column [lindex $sorted [expr {$end eq "first" ? 0 : "end"}] 1]
    set best {}
    set index 0
    foreach entry $sorted {
      if {[lindex $entry 1] == $column} {
        set offset [expr {abs([get_property [get_pins [[lindex $entry 0] getName]/CLK] arrival_max_rise] - $mean)}]
        if {$best eq "" || $offset < [lindex $best 1]} {
          set best [list $index $offset]
        }
      }
      incr index
    }
    set entry [lindex $sorted [lindex $best 0]]
    set sorted [lreplace $sorted [lindex $best 0] [lindex $best 0]]
    set sorted [expr {$end eq "first" ? [linsert $sorted 0 $entry] : [linsert $sorted end $entry]}]
  }

  set net [[[lindex $flops 0] findITerm SI] getNet]
  foreach entry $sorted {
    set si [[lindex $entry 0] findITerm SI]
    $si disconnect
    $si connect $net
    set net [[[lindex $entry 0] findITerm QN] getNet]
  }
  [$output findITerm A] disconnect
  [$output findITerm A] connect $net
  incr chain_index
}

remove_dangling_buffers $stale
write_scan_chains $out/scan_chains.txt $out/reports/scan_chains.txt
timed detailed_placement

# CONSTRAINTS AFTER THE TREE
# The port budgets move to the registers' mean arrival once the tree is built.
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage_timing $out/reports/cts_before_repair.txt "Timing after the clock tree before repair, SS and FF"

# REPAIR
timed repair_design
timed repair_timing -setup -repair_tns 100 -max_passes 10 -sequence "unbuffer,sizeup,swap,vt_swap,buffer"
timed repair_timing -hold -hold_margin $hold_margin
timed detailed_placement
optimize_mirroring
check_placement
estimate_parasitics -placement

# CHECKS AND REPORTS
global_connect
check_constrained
check_macros $macro_orients
check_supplies
report_stage_timing $out/reports/cts_timing.txt "Timing after the clock tree, SS and FF, placement parasitics"

write_db $out/4_cts.odb
finish_stage cts
