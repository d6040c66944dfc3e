source flow/lib/common.tcl
source flow/lib/backend.tcl
source flow/lib/partitions.tcl
source flow/lib/clock_tree.tcl

read_top_views {SS FF}
read_db $out/4_1_scan.odb
check_partition_lef
read_constraints $::env(SDC)
set_parasitics
routing_settings
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]
set pclk_net [[$block findBTerm pclk] getNet]
# Repair and the clock buffers put cells over the partitions and in the spine,
# where no row exists.
set cells_into_rows 1

# FLOORPLAN GEOMETRY
set lower {}
set upper {}
foreach inst [partitions] {
  if {[$inst getOrient] eq "R0"} {
    lappend lower $inst
  } else {
    lappend upper $inst
  }
}
if {[llength $lower] != 4 || [llength $upper] != 4} {
  error "cts: expected two rows of four partitions"
}
set lower [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $lower]
set column_edge [[[lindex $lower 0] getBBox] xMin]
set gap_width [expr {round($column_gap * $dbu)}]
set gap_x {}
foreach inst $lower {
  lappend gap_x [expr {[[$inst getBBox] xMin] - $gap_width / 2}]
}
set trunk_y [[[lindex $upper 0] getBBox] yMin]

proc nearest_gap {x} {
  set distances {}
  foreach centre $::gap_x {
    lappend distances [expr {abs($x - $centre)}]
  }
  return [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
}

proc partition_column {inst} {
  set x [[$inst getBBox] xMin]
  set column 0
  foreach other $::lower {
    if {abs([[$other getBBox] xMin] - $x) < 1000} {
      return $column
    }
    incr column
  }
  error "cts: [$inst getName] stands in no column"
}

# CLOCK GATE CLONES
clone_clock_gates $column_edge

# SINKS
# The partition pins leave the clock net for the trunk. Sinks in the gaps east
# of the column (the stations) get a line of their own in their gap, the rest
# form the top logic's tree.
set partition_pins [detach_macro_clock_pins $clock_net]
set gap_sinks [dict create]
set top_sinks {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  lassign [$iterm getAvgXY] ok x y
  if {$x <= $column_edge} {
    lappend top_sinks $iterm
    continue
  }
  set gap [nearest_gap $x]
  if {abs($x - [lindex $gap_x $gap]) > $gap_width} {
    error "cts: clock sink [[$iterm getInst] getName] lies outside the column and the gaps"
  }
  dict lappend gap_sinks $gap $iterm
}
foreach iterm [concat $top_sinks [concat {*}[dict values $gap_sinks]]] {
  $iterm disconnect
}

# TRUNK
# An H-tree from the centre gap: one branch to the gap between columns 0 and 1,
# one to the gap between columns 2 and 3, and from each of those the four
# partition pins of its two columns, 105 um either way. The root line runs
# from the port through the gaps of columns 0 and 1 to the centre.
set port_box [[$block findBTerm clk] getBBox]
set core [$block getCoreArea]
set root [new_buffer $trunk_buffer clk_trunk_root [$core xMin] [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
[$root findITerm A] connect $clock_net
set previous [drive $root clk_trunk_root_net]
foreach name {clk_trunk_gap0 clk_trunk_gap1 clk_trunk_centre} gap {0 1 2} {
  set inst [new_buffer $trunk_buffer $name [lindex $gap_x $gap] $trunk_y]
  [$inst findITerm A] connect $previous
  set previous [drive $inst ${name}_net]
}
set centre_net $previous

# Each partition pin gets a buffer of its own at the branch's gap, on the
# pin's side of the spine. With all four pins on one 105 um net, the routed
# last stage had 339 ps of slew at the pins, since each pin carries the
# partition's 50 um lead to its root buffer.
set spine_gap [expr {$trunk_y - [[[lindex $lower 0] getBBox] yMax]}]
foreach name {clk_trunk_west clk_trunk_east} gap {1 3} columns {{0 1} {2 3}} {
  set inst [new_buffer $trunk_buffer $name [lindex $gap_x $gap] [expr {$trunk_y + round(0.27 * $dbu)}]]
  [$inst findITerm A] connect $centre_net
  set net [drive $inst ${name}_net]
  foreach iterm $partition_pins {
    set partition [$iterm getInst]
    if {[partition_column $partition] ni $columns} {
      continue
    }
    if {[$partition getOrient] eq "R0"} {
      set y [expr {$trunk_y - $spine_gap - round(1.08 * $dbu)}]
    } else {
      set y [expr {$trunk_y + round(1.08 * $dbu)}]
    }
    set x [expr {[lindex $gap_x $gap] + ([partition_column $partition] % 2 == 0 ? -1 : 1) * round(1.5 * $dbu)}]
    set leaf [new_buffer $trunk_buffer clk_leaf_[$partition getName] $x $y]
    [$leaf findITerm A] connect $net
    $iterm connect [drive $leaf clk_leaf_[$partition getName]_net]
  }
}
foreach iterm $partition_pins {
  if {[$iterm getNet] eq "NULL"} {
    error "cts: [[$iterm getInst] getName]/clk is on no trunk branch"
  }
}

# TOP LOGIC AND STATIONS
# The top logic and the stations tap the trunk near where the partitions do,
# so that most of the trunk is common to both ends of a crossing, and a line
# of delay buffers matches the partitions' own insertion. The top logic's line
# starts with a return buffer in gap 1 and one in gap 0 and runs on in the
# column. Its tap in gap 1 is chosen once the tree is built.
set column_x [expr {[$core xMin] + ($column_edge - $gap_width - [$core xMin]) / 2}]
set column_y 0
foreach iterm $top_sinks {
  lassign [$iterm getAvgXY] ok x y
  incr column_y $y
}
set column_y [expr {$column_y / max(1, [llength $top_sinks])}]
set previous [$block findNet clk_trunk_west_net]
foreach name {clk_top_return_gap1 clk_top_return_gap0} gap {1 0} {
  set inst [new_buffer $trunk_buffer $name [lindex $gap_x $gap] [expr {$trunk_y + round(0.54 * $dbu)}]]
  [$inst findITerm A] connect $previous
  set previous [drive $inst ${name}_net]
}
set top_driver [new_buffer $delay_buffer clk_top_delay_0 $column_x $column_y]
[$top_driver findITerm A] connect $previous
set top_net [drive $top_driver clk_top]
foreach iterm $top_sinks {
  $iterm connect $top_net
}

set gap_taps [dict create 1 clk_trunk_west_net 2 clk_trunk_centre_net 3 clk_trunk_east_net]
set station_drivers [dict create]
dict for {gap sinks} $gap_sinks {
  set x 0
  set y 0
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] ok sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  set inst [new_buffer $station_buffer clk_station_$gap [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
  [$inst findITerm A] connect [$block findNet [dict get $gap_taps $gap]]
  set net [drive $inst clk_station_${gap}_net]
  foreach iterm $sinks {
    $iterm connect $net
  }
  dict set station_drivers $gap $inst
}
# The trunk keeps the default width and spacing. At double width its wires
# left rectangle-only markers on M4 and M5 at their vias, which the detailed
# router did not clear.
puts "clock sinks: [llength $partition_pins] partition pins, [llength $top_sinks] in the column, [llength [concat {*}[dict values $gap_sinks]]] in [dict size $gap_sinks] gaps"

# TREES
# The builder gets only the top logic's net and pclk, so the trunk and the
# station lines stay as built.
build_clock_tree [list [$top_net getName] [$pclk_net getName]]

# FAR SINKS
# The builder hung the pclk reset synchronizer at the west edge on a leaf
# 120 um away, whose clock slew then broke the limit. Sinks that far from
# their leaf buffer get a buffer of their own at their centre.
proc buffer_sinks {net iterms name} {
  set points [lmap iterm $iterms {lrange [$iterm getAvgXY] 1 2}]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  set inst [new_buffer $::far_sink_buffer $name $x $y]
  [$inst findITerm A] connect $net
  set buffered [drive $inst ${name}_net]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $buffered
  }
}

set far [expr {round($far_sink_distance * $dbu)}]
set far_buffers 0
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [$driver getAvgXY] ok driver_x driver_y
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $far} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] == 0} {
    continue
  }
  buffer_sinks $net $sinks [$net getName]_far
  incr far_buffers
}
puts "far clock sinks: $far_buffers buffers"
legalize

# SLOW SINKS
# A sink can still see a slow edge from a leaf net whose wire runs on to a far
# buffer: the pclk reset synchronizer, 40 um from its leaf, read 72 ps at TT
# behind a 120 um branch. Every register clock pin whose estimated slew at SS
# exceeds the clock slew limit less a tenth gets a buffer beside it, whatever
# its distance. The SS estimate on placement read within 5 ps of the routed
# TT figure for that pin.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set slow_limit [expr {0.9 * $clock_slew_limit_ps}]
set slow_buffers 0
for {set round 1} {$round <= 3} {incr round} {
  set slow [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $slow_limit} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {[[$iterm getInst] isBlock]} {
      continue
    }
    dict lappend slow [[$iterm getNet] getName] $iterm
  }
  if {[dict size $slow] == 0} {
    break
  }
  dict for {name iterms} $slow {
    buffer_sinks [$block findNet $name] $iterms ${name}_slow$round
    incr slow_buffers
  }
  legalize
  estimate_parasitics -placement
}
puts "slow clock sinks: $slow_buffers buffers, [dict size $slow] nets still over [format %.1f $slow_limit] ps at SS"

# BALANCE
# The top logic and the stations are put one partition insertion behind the
# partition pins at SS, one delay buffer at a time in front of their drivers.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set insertion [partition_insertion SS]

# The path iterator reads what the timer has, so timing is brought up to date first.
proc ss_mean {pins} {
  worst_slack -max
  return [lindex [dict get [clock_arrivals $pins] SS] 1]
}

proc lengthen {name head count} {
  for {set index 0} {$index < $count} {incr index} {
    set tap [[$head findITerm A] getNet]
    lassign [$head getLocation] x y
    set inst [new_buffer $::delay_buffer ${name}_delay_[incr ::delay_count] $x $y]
    [$inst findITerm A] connect $tap
    set net [drive $inst [$inst getName]_net]
    [$head findITerm A] disconnect
    [$head findITerm A] connect $net
    set head $inst
  }
  estimate_parasitics -placement
  return $head
}

# The first buffer of a line leaves it again: its load takes over its input.
proc shorten {head} {
  set output [[$head findITerm Y] getNet]
  set tap [[$head findITerm A] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      set next [$iterm getInst]
    }
  }
  odb::dbInst_destroy $head
  [$next findITerm A] disconnect
  odb::dbNet_destroy $output
  [$next findITerm A] connect $tap
  incr ::delay_count -1
  estimate_parasitics -placement
  return $next
}

# Buffers are added until the group's mean arrival is within half a buffer of
# the target, and taken out again if the last step overshot.
proc balance {name head pins target} {
  set ::delay_count 0
  set now [ss_mean $pins]
  set step 0.0
  while {$now < $target - $step / 2} {
    if {$::delay_count >= 128} {
      error "cts: $name stays at [format %.1f $now] ps after 128 delay buffers, target [format %.1f $target] ps"
    }
    set count [expr {$step > 0 ? max(1, int(round(($target - $now) / $step))) : 1}]
    set before $now
    set head [lengthen $name $head $count]
    set now [ss_mean $pins]
    set step [expr {max(1.0, ($now - $before) / $count)}]
  }
  while {$::delay_count > 0 && $now > $target + $step / 2} {
    set head [shorten $head]
    set now [ss_mean $pins]
  }
  puts [format "balance %s: %.1f ps against a target of %.1f ps, %d delay buffers" $name $now $target $::delay_count]
  return [list $name $now $::delay_count]
}

set partition_arrival [ss_mean [lmap iterm $partition_pins {get_pins [[$iterm getInst] getName]/clk}]]
set target [expr {$partition_arrival + $insertion}]
puts [format "partition pins at %.1f ps, insertion %.1f ps, target %.1f ps" $partition_arrival $insertion $target]

# Register clock pins under a clock buffer, through buffers and clock gates.
proc pins_below {inst} {
  set pins {}
  set nets [list [[$inst findITerm Y] getNet]]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {[regexp {^(BUF|INV)} $master]} {
          lappend next [[$load findITerm Y] getNet]
        } elseif {[string match ICG* $master]} {
          lappend next [[$load findITerm GCLK] getNet]
        } elseif {[[$load getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
          lappend pins [get_pins [$load getName]/CLK]
        }
      }
    }
    set nets $next
  }
  return $pins
}

set column_pins {}
set station_pins [dict create]
foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set x [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]
  if {$x <= $column_edge} {
    lappend column_pins $pin
  } else {
    dict lappend station_pins [nearest_gap $x] $pin
  }
}

# The builder makes one tree for the clock gates and one for the other
# registers under the top logic's net, and the gated flops then come a gate
# delay late. Each branch gets delay buffers up to the latest one.
set branches {}
foreach iterm [$top_net getITerms] {
  if {[$iterm isInputSignal]} {
    set inst [$iterm getInst]
    lappend branches [list $inst [pins_below $inst]]
  }
}
set latest 0.0
foreach branch $branches {
  set latest [expr {max($latest, [ss_mean [lindex $branch 1]])}]
}
set balanced {}
foreach branch $branches {
  lassign $branch inst pins
  lappend balanced [balance [$inst getName] $inst $pins $latest]
}

# The top logic's return line takes the latest trunk net in gap 1 that is
# early enough for the target.
set return_buffer [$block findInst clk_top_return_gap1]
foreach tap {clk_trunk_west_net clk_trunk_centre_net clk_trunk_gap1_net} {
  [$return_buffer findITerm A] disconnect
  [$return_buffer findITerm A] connect [$block findNet $tap]
  estimate_parasitics -placement
  set now [ss_mean $column_pins]
  puts [format "top logic from %s: %.1f ps" $tap $now]
  if {$now <= $target} {
    break
  }
}
lappend balanced [balance top $top_driver $column_pins $target]
dict for {gap driver} $station_drivers {
  lappend balanced [balance station_$gap $driver [dict get $station_pins $gap] $target]
}
legalize

# SCAN REORDER
# Each chain is ordered in two bands of the column: the band from scan_in to
# u_proc0 west to east, the band from u_proc7 to scan_out east to west. The
# gap flops keep their order, and each clock has a mean arrival of its own.
estimate_parasitics -placement
worst_slack -max
set means [dict create]
foreach clock {clk pclk} {
  set arrivals [lmap pin [top_register_pins $clock] {get_property $pin arrival_max_rise}]
  dict set means $clock [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc column_flop {element} {
  if {[lindex $element 0] ne "flop"} {
    return 0
  }
  lassign [[[lindex $element 1] findITerm CLK] getAvgXY] ok x y
  return [expr {$x <= $::column_edge}]
}

set stale {}
set reordered 0
set index 0
foreach chain [trace_top_chains] {
  set elements [lindex $chain 0]
  set output [[[[$block findBTerm scan_out\[$index\]] getNet] getFirstOutput] getInst]

  # {band sink direction ends}
  set tail {}
  foreach element [lreverse $elements] {
    if {![column_flop $element]} {
      break
    }
    set tail [linsert $tail 0 [lindex $element 1]]
  }
  set segments {}
  if {[llength $tail] < [llength $elements]} {
    set head {}
    foreach element $elements {
      if {![column_flop $element]} {
        break
      }
      lappend head [lindex $element 1]
    }
    set entry [lindex $elements [llength $head]]
    if {[lindex $entry 0] eq "block"} {
      lappend segments [list $head [[lindex $entry 1] findITerm scan_in\[$index\]] 1 {first}]
    }
    lappend segments [list $tail [$output findITerm A] -1 {last}]
  } else {
    lappend segments [list $tail [$output findITerm A] -1 {first last}]
  }
  incr index

  foreach segment $segments {
    lassign $segment band sink direction ends
    if {[llength $band] < 2} {
      continue
    }
    set mean [dict get $means [clock_root [[lindex $band 0] findITerm CLK]]]
    lappend stale {*}[reorder_scan_band $band $sink $direction $ends $mean y]
    incr reordered [llength $band]
  }
}
remove_dangling_buffers $stale
puts "scan reorder: $reordered flops in new order"
write_top_chains $out/scan_chains.txt $out/reports/scan_chains.txt $::env(PROC_CHAINS)
legalize

source flow/lib/cts_common.tcl

# TOP REPORTS
report_clock_figures $out/reports/cts_clocks.txt "Clocks after the tree, placement parasitics"
set handle [open $out/reports/cts_clocks.txt a]
foreach entry $balanced {
  puts $handle [format "delay line %-12s %3d buffers, %.1f ps at SS before repair" {*}[lrange $entry 0 0] [lindex $entry 2] [lindex $entry 1]]
}
close $handle

write_db $out/4_cts.odb
finish_stage cts
