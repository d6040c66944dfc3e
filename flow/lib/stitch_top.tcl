source flow/lib/common.tcl
source flow/lib/backend.tcl
source flow/lib/partitions.tcl

read_top_views {SS}
read_db $out/3_place.odb
check_partition_lef
read_constraints $::env(SDC)
set_parasitics
routing_settings
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set port_buffer [$db findMaster BUFx4_ASAP7_75t_L]
set scan_column [expr {round(2.16 * $dbu)}]

# SYNCHRONIZERS
# Synchronizer stages go back to plain flops, so that no chain can hold them.
set synchronizers 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^SDFHx([0-9]+)_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> size suffix]} {
    continue
  }
  set excluded 0
  foreach pattern $scan_excluded {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {!$excluded} {
    continue
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set plain [odb::dbInst_create $block [$db findMaster DFFHQNx${size}_$suffix] $name]
  dict for {pin net} $nets {
    [$plain findITerm $pin] connect $net
  }
  $plain setOrient $orient
  $plain setLocation {*}$location
  $plain setPlacementStatus PLACED
  incr synchronizers
}
puts "scan: $synchronizers synchronizer stages made plain flops"

# FLOPS BY CLOCK AND PLACE
# Flops east of the column stand in the gaps between the partition columns
# (the column stations). They join the chains on the hops that cross their
# gap anyway, below the spine in the lower row and above it in the upper row.
set lower {}
set spine_bottom 0
set spine_top [$core yMax]
foreach inst [partitions] {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    lappend lower [list [$box xMin] [$box xMax]]
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  } else {
    set spine_top [expr {min($spine_top, [$box yMin])}]
  }
}
set lower [lsort -integer -index 0 $lower]
set column_edge [lindex $lower 0 0]
set spine_y [expr {($spine_bottom + $spine_top) / 2}]
set last_partition [expr {[llength [partitions]] - 1}]

set column_flops {}
set gap_flops [dict create]
set pclk_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set flop [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  lassign $flop - x y
  set clock [clock_root [$inst findITerm CLK]]
  if {$clock eq "pclk"} {
    lappend pclk_flops $flop
    continue
  } elseif {$clock ne "clk"} {
    error "scan: [$inst getName] is clocked by '$clock'"
  } elseif {$x < $column_edge} {
    lappend column_flops $flop
    continue
  }
  set gap 0
  for {set column 1} {$column < [llength $lower]} {incr column} {
    if {$x > [lindex $lower $column-1 1] && $x < [lindex $lower $column 0]} {
      set gap $column
    }
  }
  if {$gap == 0} {
    error "scan: [$inst getName] stands neither in the column nor in a gap"
  }
  # keyed by the partition that the hop leaves
  dict lappend gap_flops [expr {$y < $spine_y ? $gap - 1 : $last_partition - $gap}] $flop
}
set clk_chains 8
puts "scan: [llength $column_flops] clk flops in the column, [llength [concat {*}[dict values $gap_flops]]] in the gaps, [llength $pclk_flops] pclk flops"

# GAP FLOPS
# Each chain takes an even part of a gap's flops, in the order in which the
# partition pins of the chains run along the spine.
set gap_count [lrepeat $clk_chains 0]
set hop_flops [dict create]
for {set leaving 0} {$leaving < $last_partition} {incr leaving} {
  for {set chain 0} {$chain < $clk_chains} {incr chain} {
    dict set hop_flops $leaving,$chain {}
  }
}
dict for {leaving flops} $gap_flops {
  set order [expr {$leaving < [llength $lower] ? "-increasing" : "-decreasing"}]
  set sorted [lsort -integer $order -index 1 [lsort -integer -index 2 $flops]]
  set count [llength $sorted]
  for {set chain 0} {$chain < $clk_chains} {incr chain} {
    set part [lrange $sorted [expr {$chain * $count / $clk_chains}] [expr {($chain + 1) * $count / $clk_chains - 1}]]
    dict set hop_flops $leaving,$chain $part
    lset gap_count $chain [expr {[lindex $gap_count $chain] + [llength $part]}]
  }
}

# SHARES
# The column's flops even out the whole chains, partitions included.
set partition_chains [read_partition_chains $::env(PROC_CHAINS)]
set fixed {}
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  lappend fixed [expr {[llength [partitions]] * [lindex [dict get $partition_chains $chain] 0] + [lindex $gap_count $chain]}]
}
set total [expr {[llength $column_flops] + [tcl::mathop::+ {*}$fixed]}]
set shares {}
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set share [expr {($chain + 1) * $total / $clk_chains - $chain * $total / $clk_chains - [lindex $fixed $chain]}]
  if {$share < 2} {
    error "scan: chain $chain would take $share column flops"
  }
  lappend shares $share
}

# HEADS AND TAILS
# A chain starts in the lower part of the column, where the scan ports are,
# and runs east to u_proc0. It comes back from u_proc7 through the upper part
# and leaves at the west edge. Both parts are cut into horizontal bands, one a
# chain, and a band is walked in narrow columns, up and down in turn, from
# the end nearest the pin that feeds it.
proc walk {flops column direction flip} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set index [expr {$direction * ($x / $column)}]
    lappend keyed [list $index [expr {($index + $flip) % 2 ? -$y : $y}] $flop]
  }
  return [lmap flop [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $flop 2}]
}

proc walk_from {flops column direction y} {
  set best {}
  foreach flip {0 1} {
    set walked [walk $flops $column $direction $flip]
    set offset [expr {abs([lindex $walked 0 2] - $y)}]
    if {$best eq "" || $offset < [lindex $best 0]} {
      set best [list $offset $walked]
    }
  }
  return [lindex $best 1]
}

proc pin_y {iterm} {
  return [lindex [$iterm getAvgXY] 2]
}

proc port_y {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

set sorted [lsort -integer -index 2 $column_flops]
set first 0
set heads [dict create]
set tails [dict create]
foreach part {head tail} {
  for {set chain 0} {$chain < $clk_chains} {incr chain} {
    set share [lindex $shares $chain]
    set count [expr {$part eq "head" ? $share / 2 : $share - $share / 2}]
    set band [lrange $sorted $first [expr {$first + $count - 1}]]
    incr first $count
    if {$part eq "head"} {
      dict set heads $chain [walk_from $band $scan_column 1 [port_y scan_in\[$chain\]]]
    } else {
      set exit [[$block findInst u_proc$last_partition] findITerm scan_out\[$chain\]]
      dict set tails $chain [walk_from $band $scan_column -1 [pin_y $exit]]
    }
  }
}

# STITCH
# SDFH has only QN, so every stage inverts.
set stale {}
proc link_flop {inst net} {
  set si [$inst findITerm SI]
  lappend ::stale [[$si getNet] getFirstOutput]
  $si disconnect
  $si connect $net
  return [[$inst findITerm QN] getNet]
}

proc link_flops {flops net} {
  foreach flop $flops {
    set net [link_flop [lindex $flop 0] $net]
  }
  return $net
}

# The hop into a partition is cut at its scan input, and the flops placed
# before it are linked in.
proc enter_partition {name chain flops} {
  set pin [[[ord::get_db_block] findInst $name] findITerm scan_in\[$chain\]]
  set net [$pin getNet]
  $pin disconnect
  $pin connect [link_flops $flops $net]
}

proc port_buffer {name port} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $::port_buffer $name]
  set box [[$block findBTerm $port] getBBox]
  $inst setLocation [[$block getCoreArea] xMin] [expr {([$box yMin] + [$box yMax]) / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set input [[[$block findBTerm scan_in\[$chain\]] getNet] getITerms]
  if {[llength $input] != 1 || ![string match BUF* [[[[lindex $input 0] getInst] getMaster] getName]]} {
    error "scan: scan_in\[$chain\] has no port buffer"
  }
  # Placement pulled the input buffer towards u_proc0, so it goes back to its port.
  set input [[lindex $input 0] getInst]
  $input setLocation [[$block getCoreArea] xMin] [port_y scan_in\[$chain\]]
  enter_partition u_proc0 $chain [dict get $heads $chain]
  for {set leaving 0} {$leaving < $last_partition} {incr leaving} {
    enter_partition u_proc[expr {$leaving + 1}] $chain [dict get $hop_flops $leaving,$chain]
  }

  set exit [[$block findInst u_proc$last_partition] findITerm scan_out\[$chain\]]
  set output [[[$block findBTerm scan_out\[$chain\]] getNet] getFirstOutput]
  if {$output eq "NULL" || ![string match BUF* [[[$output getInst] getMaster] getName]]} {
    error "scan: scan_out\[$chain\] has no port buffer"
  }
  set output [$output getInst]
  lappend stale [[[$output findITerm A] getNet] getFirstOutput]
  [$output findITerm A] disconnect
  [$output findITerm A] connect [link_flops [dict get $tails $chain] [$exit getNet]]
}

# The pclk chain had no port buffers and a tie cell on its output.
set chain $clk_chains
set tied [[[$block findBTerm scan_out\[$chain\]] getNet] getFirstOutput]
if {$tied eq "NULL" || ![string match TIE* [[[$tied getInst] getMaster] getName]]} {
  error "scan: scan_out\[$chain\] is not driven by a tie cell"
}
odb::dbInst_destroy [$tied getInst]
set input [port_buffer scan_input_$chain scan_in\[$chain\]]
[$input findITerm A] connect [[$block findBTerm scan_in\[$chain\]] getNet]
set net [odb::dbNet_create $block scan_input_${chain}_net]
[$input findITerm Y] connect $net
set net [link_flops [walk $pclk_flops $scan_column 1 0] $net]
set output [port_buffer scan_output_$chain scan_out\[$chain\]]
[$output findITerm A] connect $net
[$output findITerm Y] connect [[$block findBTerm scan_out\[$chain\]] getNet]
remove_dangling_buffers $stale

# REPAIR AND LEGALIZE
# The enable nets are repaired with the case analysis lifted, as in the
# processor's scan stage.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
timed repair_design {*}$repair_design_args
move_cells_into_rows
timed detailed_placement
# No optimize_mirroring here: it breaks ties of equal wire length by the
# session's memory layout, so two builds of one commit flipped other cells.
check_placement
estimate_parasitics -placement

# CHAIN FILE
write_top_chains $out/scan_chains.txt $out/reports/scan_chains.txt $::env(PROC_CHAINS)
set handle [open $out/reports/scan_chains.txt a]
puts $handle "lockup latches 0, synchronizer stages made plain $synchronizers"
puts $handle ""
write_scan_hops $handle
close $handle

global_connect
check_supplies
write_db $out/4_1_scan.odb
finish_stage scan
