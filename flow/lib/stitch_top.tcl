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
# Flops beyond the column stand in the gaps between the partitions (the
# column stations). They go on the last clk chain, which visits the gaps
# east and comes back through one buffer in each gap.
set lower {}
foreach inst [partitions] {
  if {[$inst getOrient] eq "R0"} {
    lappend lower [[$inst getBBox] xMin]
  }
}
set lower [lsort -integer $lower]
set column_edge [lindex $lower 0]
set gap_width [expr {round($column_gap * $dbu)}]

set column_flops {}
set remote_flops {}
set pclk_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set flop [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set clock [clock_root [$inst findITerm CLK]]
  if {$clock eq "pclk"} {
    lappend pclk_flops $flop
  } elseif {$clock ne "clk"} {
    error "scan: [$inst getName] is clocked by '$clock'"
  } elseif {[lindex $flop 1] > $column_edge} {
    lappend remote_flops $flop
  } else {
    lappend column_flops $flop
  }
}
set clk_chains 8
set total [expr {[llength $column_flops] + [llength $remote_flops]}]
puts "scan: [llength $column_flops] clk flops in the column, [llength $remote_flops] in the gaps, [llength $pclk_flops] pclk flops"

# BANDS
# The column's clk flops are cut into horizontal bands, one a chain, and each
# band is walked from east to west in narrow columns, up and down in turn,
# since the chains enter near u_proc7's scan pins and leave at the west edge.
# The last chain takes the band at the spine and the gap flops.
proc walk {flops column direction} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set index [expr {$direction * ($x / $column)}]
    lappend keyed [list $index [expr {$index % 2 ? -$y : $y}] $inst]
  }
  return [lmap flop [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $flop 2}]
}

set shares {}
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  lappend shares [expr {($chain + 1) * $total / $clk_chains - $chain * $total / $clk_chains}]
}
lset shares end [expr {[lindex $shares end] - [llength $remote_flops]}]
if {[lindex $shares end] < 0} {
  error "scan: [llength $remote_flops] gap flops are more than a chain's share"
}
set band_order {0 1 2 3 7 4 5 6}
set sorted [lsort -integer -decreasing -index 2 $column_flops]
set first 0
set bands [dict create]
foreach chain $band_order {
  set last [expr {$first + [lindex $shares $chain]}]
  dict set bands $chain [walk [lrange $sorted $first [expr {$last - 1}]] $scan_column -1]
  set first $last
}

set remote {}
foreach flop [lsort -integer -index 2 [lsort -integer -index 1 $remote_flops]] {
  lappend remote [lindex $flop 0]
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

proc port_buffer {name port} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $::port_buffer $name]
  set box [[$block findBTerm $port] getBBox]
  $inst setLocation [[$block getCoreArea] xMin] [expr {([$box yMin] + [$box yMax]) / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

set gap_y [expr {[[[lindex [partitions] 0] getBBox] yMax] - round(5 * $dbu)}]
set repeaters 0
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set exit [[$block findInst u_proc7] findITerm scan_out\[$chain\]]
  set net [$exit getNet]
  set output [[[$block findBTerm scan_out\[$chain\]] getNet] getFirstOutput]
  if {$output eq "NULL" || ![string match BUF* [[[$output getInst] getMaster] getName]]} {
    error "scan: scan_out\[$chain\] has no port buffer"
  }
  set output [$output getInst]
  lappend stale [[[$output findITerm A] getNet] getFirstOutput]
  [$output findITerm A] disconnect

  if {$chain == $clk_chains - 1} {
    foreach inst $remote {
      set net [link_flop $inst $net]
    }
    # one buffer in each gap on the way back, west of the last one visited
    foreach gap_x [lreverse [lrange $lower 0 end-1]] {
      set buffer [odb::dbInst_create $block $port_buffer scan_return_$repeaters]
      set next [odb::dbNet_create $block scan_return_${repeaters}_net]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $next
      $buffer setLocation [expr {$gap_x - $gap_width / 2}] $gap_y
      $buffer setPlacementStatus PLACED
      set net $next
      incr repeaters
    }
  }
  foreach inst [dict get $bands $chain] {
    set net [link_flop $inst $net]
  }
  [$output findITerm A] connect $net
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
foreach inst [walk $pclk_flops $scan_column 1] {
  set net [link_flop $inst $net]
}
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
optimize_mirroring
check_placement
estimate_parasitics -placement

# CHAIN FILE
write_top_chains $out/scan_chains.txt $out/reports/scan_chains.txt $::env(PROC_CHAINS)
set handle [open $out/reports/scan_chains.txt a]
puts $handle "lockup latches 0, return buffers $repeaters, synchronizer stages made plain $synchronizers"
close $handle

global_connect
check_supplies
write_db $out/4_1_scan.odb
finish_stage scan
