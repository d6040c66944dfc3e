source flow/lib/common.tcl
source flow/lib/backend.tcl
source flow/lib/partitions.tcl
source flow/lib/spine_top.tcl
source flow/lib/eco_figures.tcl

read_top_views {SS FF}
read_db $::env(ECO_IN)
check_partition_lef
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_parasitics
top_routing_settings
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set round $::env(ECO_ROUND)

# EXTRACTED PARASITICS
# The SPEF comes from the extraction session of this round. Every net keeps
# its extraction through the repair, and the nets that the repair creates or
# changes are estimated from placement. Without the placement estimates the
# resizer falls back to wire-load models (EST-0027).
estimate_parasitics -placement
foreach corner {SS FF} {
  read_spef -corner $corner $::env(ECO_SPEF)
}

# OUTPUT HOLD IN THE FLAT CONTEXT
# Port budgets count from the mean clock arrival at the registers. Read flat,
# the partitions' 69,928 flops join the top's 9,161, and at FF their mean
# arrival lies 49.6 ps later (clock check of run release_1_0), so flat timing
# read the payload outputs' hold 47 ps worse than the top's own sign-off did
# (-4.7 against +42.4 ps). The clk outputs therefore get a second hold
# requirement here, 50 ps past the top's reference, which the hold repair
# below meets. The SDC itself is unchanged.
set flat_reference_shift 50
set clk_outputs [get_ports {pay_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}[at_mean_arrival clk] -min -add_delay -$flat_reference_shift $clk_outputs

# STATE BEFORE THE EDITS
proc instance_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  return $states
}

proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

set states_before [instance_states]
set pins_before [net_pins]

# REPAIR
# Slew and capacitance first, then setup and hold with a few ps in hand for
# the difference between this extraction and sign-off's.
# The broadcast repeaters drive 200 um from gap to gap, with no row between
# the gaps. repair_design put a second repeater beside the first, which the
# placement estimate credited and the route did not, so nets that span more
# than half a partition are kept from the repair. Buffer removal is left out,
# since it stopped on the loaded global routes (GRT-0703).
set span_limit [expr {[[[lindex [partitions] 0] getBBox] getDX] / 2}]
set spanning {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set xs {}
  foreach iterm [$net getITerms] {
    lappend xs [lindex [$iterm getAvgXY] 1]
  }
  if {[llength $xs] > 1 && [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > $span_limit} {
    lappend spanning [get_nets [$net getName]]
  }
}
puts "ECO: [llength $spanning] nets span more than [expr {$span_limit / 1000.0}] um and are left to the route"
global_route -start_incremental

# HOPS NEAR THE LIMIT
# A hop from one gap to the next runs about 200 um on M6 with no row to
# buffer in, and its far end read up to 361 ps. Three quarters of its
# capacitance is coupling, mostly to the wires on the M6 tracks beside it
# (48.8 of 57.9 fF on the hop into wire4508). Hops whose far end reads within
# 40 ps of the limit therefore get both neighbouring tracks cleared before
# the route (see HOP TRACKS). A five-track wide rule, tried before, sent the
# hops onto M2 and M4, since the spine's M6 has no five free tracks.
set slew_limit 320.0
set hop_margin 40.0
set dbu [$block getDbUnitsPerMicron]
# Constant partition inputs hang on tie cells, whose slew does not count.
proc tie_net {net} {
  set driver [$net getFirstOutput]
  return [expr {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]}]
}

# The clock trunk's gap-to-gap nets are hops too: in run release_1_0 the one
# into clk_trunk_gap1 read 343 ps at SS with 48.4 of its 57.5 fF coupling.
proc hop_net {net} {
  return [expr {[$net getSigType] in {SIGNAL CLOCK} && [pin_span $net] > $::long_net_span * [[ord::get_db_block] getDbUnitsPerMicron]
    && ![tie_net $net]}]
}

set near_hops {}
set hop_slews [dict create]
foreach net [$block getNets] {
  if {![hop_net $net]} {
    continue
  }
  set worst [tcl::mathfunc::max 0.0 {*}[lmap entry [load_slews $net] {lindex $entry 1}]]
  if {$worst > $slew_limit - $hop_margin} {
    lappend near_hops [$net getName]
    dict set hop_slews [$net getName] $worst
    puts [format "ECO: hop %s, %.1f ps" [$net getName] $worst]
  }
}

# HOP BRANCHES
# Many hops feed the two partitions between their gaps on the way, at pins
# in the middle of the partitions' spine edges (7.8 fF each). Where two hops
# run on neighbouring tracks, neither is cleared, and in run clean_release
# the scan_en hop net4516 kept 365.8 ps with 21 fF of its 50 fF coupled to
# two configuration hops beside it. Its Elmore delay to the far repeater, from
# sign-off's extraction, falls from 145.8 to 115.9 ps without the partition
# pins. A hop over the limit therefore hands its partition pins to a branch
# buffer beside its driver, of the driver's type, and carries only the far
# repeater; both nets are routed again.
set branches {}
dict for {name worst} $hop_slews {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  if {$worst <= $slew_limit || [$net getSigType] ne "SIGNAL" || $driver eq "NULL"} {
    continue
  }
  set partition_pins {}
  set others 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend partition_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    } else {
      incr others
    }
  }
  if {[llength $partition_pins] == 0 || $others == 0} {
    continue
  }
  lassign [$driver getAvgXY] ok x y
  set index [expr {[llength $branches] + 1}]
  insert_buffer -buffer_cell [[[$driver getInst] getMaster] getName] -load_pins $partition_pins \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name eco${round}_branch_$index -net_name eco${round}_branch_net_$index
  lappend branches eco${round}_branch_net_$index
  puts [format "ECO: hop %s, %.1f ps, hands %d partition pins to eco%d_branch_%d" $name $worst \
    [llength $partition_pins] $round $index]
}
puts "ECO: [llength $branches] hops over the limit branch to their partitions"

# CROWDED LOADS
# Select nets of the entry fan out to 30 or more loads over 40 x 70 um of the
# column, where the routed far loads read up to 373 ps. The resizer's estimate
# of such a net, rebuffered, did not foresee it. Their loads are split into
# groups of at most eight by halving the longer side, each group behind a
# buffer at its centre.
set group_size 8
set local_margin 40.0
set group_buffer BUFx4f_ASAP7_75t_L
proc split_groups {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $index $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_groups [lrange $sorted $half end] $size]]
}
set grouped 0
set group_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [pin_span $net] > $::long_net_span * $dbu
      || [llength [$net getITerms]] <= $group_size + 1} {
    continue
  }
  set slews [load_slews $net]
  set worst [tcl::mathfunc::max 0.0 {*}[lmap entry $slews {lindex $entry 1}]]
  if {$worst <= $slew_limit - $local_margin} {
    continue
  }
  set loads [lmap entry $slews {
    set iterm [lindex $entry 0]
    lassign [$iterm getAvgXY] ok x y
    list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $x $y
  }]
  set groups [split_groups $loads $group_size]
  foreach group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group] / double($dbu)}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group] / double($dbu)}]
    incr group_count
    insert_buffer -buffer_cell $group_buffer -load_pins [lmap load $group {get_pins [lindex $load 0]}] \
      -location [list $x $y] -buffer_name eco${round}_group_$group_count -net_name eco${round}_group_net_$group_count
  }
  incr grouped
  puts [format "ECO: %s, %.1f ps, %d loads in %d groups" [$net getName] $worst [llength $loads] [llength $groups]]
}

# TIMING REPAIR
# Flat timing read up to 52 ps less setup slack at SS than the partition's
# views (rst_n into u_proc2), so setup is repaired to 50 ps past zero. Under
# 20 endpoints of the routed top lie within that margin. The reset stations'
# scan flops may be sized up for it.
foreach name $branches {
  lappend spanning [get_nets $name]
}
set_dont_touch $spanning
unset_dont_use [get_lib_cells */SDFHx*]
set eco_slew_margin 10
set eco_setup_margin 50
set eco_hold_margin 5
timed repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
timed repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp -skip_buffer_removal
timed repair_timing -hold -hold_margin $eco_hold_margin
unset_dont_touch $spanning

# MARKERS OF THE LAST ROUND
# A marker that a round leaves is met in the next round: the cell nearest to
# it on its signal nets is mirrored (N to FN, S to FS), which moves the
# cell's pins against the supply vias and wires around it. The route stage's
# marker is left to the first round's route.
proc router_markers {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set markers {}
  foreach {all sources x0 y0 x1 y1} [regexp -all -inline \
      {srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    set nets [lmap source [regexp -all -inline {net:\S+} $sources] {string range $source 4 end}]
    lappend markers [list $nets [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  }
  if {[llength $markers] != [regexp -all -line {^violation type} $text]} {
    error "eco: unread markers in $file"
  }
  return $markers
}

set mirrored 0
if {$round > 1} {
  set flips {R0 MY MY R0 MX R180 R180 MX}
  foreach marker [router_markers $::env(ECO_DRC_IN)] {
    lassign $marker names x y
    set best ""
    set best_distance [expr {3.0 * $dbu}]
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getType] ne "CORE"} {
          continue
        }
        lassign [$iterm getAvgXY] ok px py
        set distance [expr {hypot($px - $x * $dbu, $py - $y * $dbu)}]
        if {$distance < $best_distance} {
          set best $inst
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} {
      puts "ECO: no cell within 3 um of the marker at $x $y on $names"
      continue
    }
    $best setOrient [dict get $flips [$best getOrient]]
    incr mirrored
    puts [format "ECO: %s mirrored to %s for the marker at %.3f %.3f on %s" [$best getName] [$best getOrient] $x $y $names]
  }
}

# PLACEMENT
# The cells that the repair left alone are locked, so that the legalizer moves
# only new and resized cells and the global routes of other nets stay valid.
# Resized cells that an earlier stage fixed in place (gap repeaters,
# stations) are let move too, or an upsized one overlaps its neighbours.
set statuses [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set status [$inst getPlacementStatus]
  if {![dict exists $states_before $name]} {
    continue
  }
  if {[lindex [dict get $states_before $name] end] eq [[$inst getMaster] getName]} {
    dict set statuses $name $status
    if {$status eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } elseif {$status eq "FIRM"} {
    dict set statuses $name $status
    $inst setPlacementStatus PLACED
    puts "ECO: resized [$inst getName] may move"
  }
}
move_cells_into_rows
timed detailed_placement
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose

# NETS TO ROUTE AGAIN
set states_after [instance_states]
set pins_after [net_pins]
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $states_before $name] || [dict get $states_before $name] ne [dict get $states_after $name]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed [$net getName] 1
      }
    }
  }
}
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set changed $name 1
  }
}
set added [expr {[dict size $states_after] - [dict size $states_before]}]
puts "ECO: $added cells added, [dict size $changed] nets touched"

# The incremental route may leave overflow where a round adds many hold
# buffers (108 in round 1 of run clean_head_2, which stopped here with
# GRT-0116). The detailed route settles it, and its markers are counted below.
timed global_route -end_incremental -allow_congestion -congestion_report_file $out/reports/congestion_eco_$round.rpt

# SPINE LAYERS
# FastRoute put new 200 um hops on M2 along the spine, where the routed
# repeaters then saw 660 ps of slew. The spine's guides are dealt out again
# as in the global-route stage.
spread_spine_guides
check_spine_guides

# HOP TRACKS
# The nets on the M6 tracks beside a hop near the limit lose their wires and
# are routed again. Obstructions then hold both tracks beside every hop while
# the router works, so that no rerouted net takes them, and go again before
# the database is written. A held track stays 0.1 um clear of the wires and
# vias that remain on it, and tracks beside two hops are held once.
proc layer_shapes {net layer} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last {}
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
      set last {}
      continue
    }
    lassign [$decoder getPoint] x y
    set name [[$decoder getLayer] getName]
    if {$op in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      if {$name eq $layer} {
        lappend shapes [list $x $x $y]
        if {[llength $last] == 3 && [lindex $last 2] eq $layer && [lindex $last 1] == $y} {
          lappend shapes [list [expr {min([lindex $last 0], $x)}] [expr {max([lindex $last 0], $x)}] $y]
        }
      }
    } elseif {$op == $::odb::dbWireDecoder_RECT} {
      if {$name eq $layer} {
        lappend shapes [list $x $x $y]
      }
    } elseif {$op in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
      set via [expr {$op == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      if {$layer in [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} {
        lappend shapes [list $x $x $y]
      }
    }
    set last [list $x $y $name]
  }
  return $shapes
}

proc subtract_intervals {intervals cut0 cut1} {
  set result {}
  foreach interval $intervals {
    lassign $interval a b
    if {$cut1 <= $a || $cut0 >= $b} {
      lappend result $interval
      continue
    }
    if {$cut0 > $a} {
      lappend result [list $a $cut0]
    }
    if {$cut1 < $b} {
      lappend result [list $cut1 $b]
    }
  }
  return $result
}

set m6 [[ord::get_db_tech] findLayer M6]
set pitch [$m6 getPitch]
set half_width [expr {[$m6 getWidth] / 2}]
set clearance [expr {round(0.1 * $dbu)}]
set shortest_run [expr {10 * $dbu}]
set spine [[lindex [$block getBlockages] 0] getBBox]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach shape [layer_shapes $net M6] {
    lassign $shape x0 x1 y
    if {$y >= [$spine yMin] && $y <= [$spine yMax]} {
      lappend occupied($y) [list $x0 $x1 [$net getName]]
    }
  }
}
set hop_runs [dict create]
foreach y [array names occupied] {
  foreach entry $occupied($y) {
    lassign $entry x0 x1 name
    if {$x1 - $x0 >= $shortest_run && ![dict exists $changed $name] && [hop_net [$block findNet $name]]} {
      dict lappend hop_runs $name [list $x0 $x1 $y]
    }
  }
}

set cleared {}
foreach name $near_hops {
  if {![dict exists $hop_runs $name]} {
    continue
  }
  foreach run [dict get $hop_runs $name] {
    lassign $run x0 x1 y
    foreach track [list [expr {$y - $pitch}] [expr {$y + $pitch}]] {
      if {![info exists occupied($track)]} {
        continue
      }
      foreach entry $occupied($track) {
        lassign $entry a b other
        set net [$block findNet $other]
        if {$b >= $x0 && $a <= $x1 && $other ne $name && [$net getSigType] eq "SIGNAL" && ![hop_net $net]} {
          dict set changed $other 1
          lappend cleared $other
        }
      }
    }
  }
}
set cleared [lsort -unique $cleared]
puts "ECO: [llength $cleared] nets beside [llength $near_hops] hops near the limit are routed again"

set held [dict create]
dict for {name runs} $hop_runs {
  foreach run $runs {
    lassign $run x0 x1 y
    foreach track [list [expr {$y - $pitch}] [expr {$y + $pitch}]] {
      if {$track - $half_width < [$spine yMin] || $track + $half_width > [$spine yMax]} {
        continue
      }
      set free [list [list [expr {$x0 + $clearance}] [expr {$x1 - $clearance}]]]
      if {[info exists occupied($track)]} {
        foreach entry $occupied($track) {
          lassign $entry a b other
          if {![dict exists $changed $other]} {
            set free [subtract_intervals $free [expr {$a - $clearance}] [expr {$b + $clearance}]]
          }
        }
      }
      foreach interval $free {
        dict lappend held $track $interval
      }
    }
  }
}
set obstructions {}
dict for {track intervals} $held {
  set merged {}
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval a b
    if {[llength $merged] > 0 && $a <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $b)}]
    } else {
      lappend merged [list $a $b]
    }
  }
  foreach interval $merged {
    lassign $interval a b
    if {$b - $a >= $dbu} {
      lappend obstructions [odb::dbObstruction_create $block $m6 $a [expr {$track - $half_width}] \
        $b [expr {$track + $half_width}]]
    }
  }
}
puts "ECO: [llength $obstructions] obstructions hold the M6 tracks beside [dict size $hop_runs] hops"

# DETAILED ROUTE
# Only the touched nets and those beside hops lose their wires. The
# untouched nets keep theirs with the router's patches, since this session
# never extracts (in an earlier ECO an in-session extraction dropped the
# patches, and the router then met 587,045 markers where every wire was
# kept).
set drc_report $out/reports/eco_drc_$round.rpt
if {[dict size $changed] == 0} {
  puts "ECO: nothing changed, the routed wires are kept"
  file copy -force $::env(ECO_DRC_IN) $drc_report
} else {
  set access_file $out/eco_access_$round.txt
  if {[file exists $access_file]} {
    set handle [open $access_file]
    foreach name [split [string trim [read $handle]] \n] {
      dict set changed $name 1
    }
    close $handle
  }
  set destroyed 0
  dict for {name flag} $changed {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "ECO: $destroyed nets to route again"

  # A pin beside the round's new or moved cells can be left without an
  # access point on a net that the round did not touch (DRT-1231). That
  # net's name is kept, and the round runs again in a new session in which
  # the net loses its wires too. Routing again in the same session only
  # repeated the failed route's markers, since the router keeps its state.
  set_thread_count $::env(ROUTE_THREADS)
  utl::teeStringBegin
  set failed [catch {
    timed detailed_route -output_drc $drc_report -output_maze $out/eco_maze_$round.log \
      -drc_report_iter_step 10 -verbose 1 -droute_end_iter $::env(ROUTE_END_PASS)
  } message]
  set route_text [utl::teeStringEnd]
  if {$failed} {
    set blocked [regexp -all -inline {Pin (\S+) does not have access point} $route_text]
    if {![string match *DRT-1231* $message] || [llength $blocked] == 0} {
      error $message
    }
    set handle [open $access_file a]
    foreach {line name} $blocked {
      set divider [string last / $name]
      set inst [$block findInst [string range $name 0 [expr {$divider - 1}]]]
      if {$inst eq "NULL"} {
        error "eco: no instance for the router's pin $name"
      }
      set net [[$inst findITerm [string range $name [expr {$divider + 1}] end]] getNet]
      puts $handle [$net getName]
      puts "ECO: $name has no access point, net [$net getName] loses its wires in the next attempt"
    }
    close $handle
    exit 3
  }
  unset route_text
  set_thread_count $::env(THREADS)
}
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
check_antennas -report_file $out/reports/eco_antennas_$round.txt

set handle [open $out/reports/eco_round_$round.txt w]
puts $handle [format "%-26s %10d" "hops near the limit" [llength $near_hops]]
puts $handle [format "%-26s %10d" "hops branched" [llength $branches]]
puts $handle [format "%-26s %10d" "nets beside them" [llength $cleared]]
puts $handle [format "%-26s %10d" "tracks held" [llength $obstructions]]
puts $handle [format "%-26s %10d" "load nets split" $grouped]
puts $handle [format "%-26s %10d" "cells mirrored" $mirrored]
puts $handle [format "%-26s %10d" "cells added" $added]
puts $handle [format "%-26s %10d" "nets touched" [dict size $changed]]
puts $handle [format "%-26s %10d" "router markers" [marker_count $drc_report]]
close $handle

# CHECKS AND REPORTS
global_connect
check_placement
check_macros $macro_orients
check_supplies
write_db $::env(ECO_OUT)
finish_stage eco_$round
