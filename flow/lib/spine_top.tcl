# SPINE LAYERS
# Both global routers keep the hops between partitions on M4 and M6, whose
# tracks in the spine are fewer than the nets crossing gaps 1 and 3, and leave
# M2 empty there. The horizontal guides in the spine's gcell rows are
# therefore dealt out again over M2, M4 and M6 before detailed routing (see
# spread_spine_guides).
proc spine_rows {} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set spine [[lindex [$block getBlockages] 0] getBBox]
  set ys [concat [$grid getGridY] [[$block getDieArea] yMax]]
  set rows {}
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    if {[lindex $ys $j] >= [$spine yMin] && [lindex $ys [expr {$j + 1}]] <= [$spine yMax]} {
      lappend rows $j
    }
  }
  return $rows
}

# Horizontal guides in the spine's rows that reach into the spine:
# {guide row inside}, where inside means wholly within the spine. Clock
# guides count from three rows either side, since the trunk's buffers and
# the partitions' clock pins lie on the spine's edges, where FastRoute ran
# the trunk along the edge rows on M2. The guides of the nets from one gap to
# the next count from there too, since the router laid one such hop on M2 in
# the row across the spine's lower edge, at the slew limit.
proc spine_guides {} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set spine [[lindex [$block getBlockages] 0] getBBox]
  set ys [$grid getGridY]
  set rows [spine_rows]
  set first [expr {[lindex $rows 0] - 3}]
  set last [expr {[lindex $rows end] + 3}]
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set edge [expr {[$net getSigType] eq "CLOCK"}]
    set class ""
    foreach guide [$net getGuides] {
      set layer [$guide getLayer]
      if {[$layer getDirection] ne "HORIZONTAL"} {
        continue
      }
      set box [$guide getBox]
      if {[$box dx] <= [$box dy] || [$box xMax] <= [$spine xMin] || [$box xMin] >= [$spine xMax]} {
        continue
      }
      set j [lsearch -sorted -integer -bisect $ys [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {!$edge && $class eq "" && $j >= $first && $j <= $last && $j ni $rows} {
        set class [guide_class $net]
        set edge [expr {$class > 0}]
      }
      if {$j in $rows || ($edge && $j >= $first && $j <= $last)} {
        set inside [expr {[$box xMin] >= [$spine xMin] && [$box xMax] <= [$spine xMax]}]
        lappend found [list $guide $j $inside]
      }
    }
  }
  return $found
}

# Tracks a layer offers along a spine row: the least capacity over the spine.
proc row_capacity {layer j} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set spine [[lindex [$block getBlockages] 0] getBBox]
  set xs [$grid getGridX]
  set least -1
  for {set i 0} {$i < [llength $xs] - 1} {incr i 4} {
    if {[lindex $xs $i] < [$spine xMin] || [lindex $xs [expr {$i + 1}]] > [$spine xMax]} {
      continue
    }
    set capacity [expr {round([$grid getCapacity $layer $i $j])}]
    if {$least < 0 || $capacity < $least} {
      set least $capacity
    }
  }
  return $least
}

proc nearer {j a b} {
  return [expr {abs($a - $j) - abs($b - $j)}]
}

# Clock nets and the nets that run from one gap to the next (the broadcast
# and reset stations, about 211 um) take M6 first and never M2. On M2 and M4
# the broadcast read 28 ohm/um and up to 469 ps of slew behind a BUFx16f.
# 2 clock, 1 long, 0 other
proc guide_class {net} {
  if {[$net getSigType] eq "CLOCK"} {
    return 2
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {[pin_span $net] > $::long_net_span * $dbu} {
    return 1
  }
  return 0
}

proc free_over {name row first last} {
  upvar 1 used used capacity capacity
  for {set i $first} {$i <= $last} {incr i} {
    if {[info exists used($name,$row,$i)] && $used($name,$row,$i) >= $capacity($name,$row)} {
      return 0
    }
  }
  return 1
}

proc spread_spine_guides {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [concat [$grid getGridY] [[$block getDieArea] yMax]]
  set rows [spine_rows]
  set upper 0
  set lower 0
  foreach j $rows {
    foreach name {M2 M4 M6} {
      set capacity($name,$j) [row_capacity [$tech findLayer $name] $j]
    }
    incr upper [expr {$capacity(M4,$j) + $capacity(M6,$j)}]
    incr lower $capacity(M2,$j)
  }

  # DEMAND
  # demand(i) counts every guide over gcell column i.
  set ranked {}
  foreach entry [spine_guides] {
    lassign $entry guide j inside
    set box [$guide getBox]
    set first [lsearch -sorted -integer -bisect $xs [$box xMin]]
    set last [lsearch -sorted -integer -bisect $xs [expr {[$box xMax] - 1}]]
    for {set i $first} {$i <= $last} {incr i} {
      incr demand($i)
    }
    lappend ranked [list $guide $j $first $last $inside]
  }

  # LAYER CHOICE
  # A guide on M2 needs a via stack through M3 and M4 at each end, which a full
  # M4 blocks. M2 therefore takes only what M4 and M6 cannot carry, and from
  # the guides whose ends lie where the spine is least crowded. Guides that
  # reach out of the spine, into the column or a gap, stay off M2, since M2
  # there carries the rails and the cells' pins. Clock nets stay off M2 too,
  # since its resistance is more than twice that of M4.
  set ranked [lmap entry $ranked {
    lassign $entry guide j first last inside
    list {*}$entry [expr {max($demand($first), $demand($last))}] [expr {$last - $first}] \
      [guide_class [$guide getNet]]
  }]
  set ranked [lsort -integer -decreasing -index 6 $ranked]
  set ranked [lsort -integer -increasing -index 5 $ranked]
  set on_m2 [dict create]
  foreach entry $ranked {
    lassign $entry guide j first last inside
    if {!$inside || [lindex $entry 7] > 0} {
      continue
    }
    set relieves 0
    set room 1
    for {set i $first} {$i <= $last} {incr i} {
      set lifted [expr {[info exists m2($i)] ? $m2($i) : 0}]
      if {$demand($i) - $lifted > $upper} {
        set relieves 1
      }
      if {$lifted >= $lower} {
        set room 0
      }
    }
    if {$relieves && $room} {
      dict set on_m2 $guide 1
      for {set i $first} {$i <= $last} {incr i} {
        incr m2($i)
      }
    }
  }

  # TRACKS
  # Clock guides go first, then those of long nets, then guides that reach out
  # of the spine, then the longest. Each keeps its row and layer if a track is free over its whole
  # length, else takes the nearest row with one on its layers.
  set moved 0
  set shifted 0
  set stacks 0
  set left 0
  set ranked [lsort -integer -decreasing -index 6 $ranked]
  set ranked [lsort -integer -increasing -index 4 $ranked]
  set ranked [lsort -integer -decreasing -index 7 $ranked]
  foreach entry $ranked {
    lassign $entry guide j first last inside
    set own [[$guide getLayer] getName]
    set options {}
    if {[dict exists $on_m2 $guide]} {
      set names {M2}
    } elseif {[lindex $entry 7] > 0} {
      set names {M6 M4}
    } else {
      set names {M4 M6}
      if {$own in $names} {
        lappend options [list $j $own]
      }
    }
    foreach row [lsort -command [list nearer $j] $rows] {
      foreach name $names {
        lappend options [list $row $name]
      }
    }
    if {$inside && [lindex $entry 7] == 0} {
      foreach row [lsort -command [list nearer $j] $rows] {
        foreach name {M4 M6 M2} {
          lappend options [list $row $name]
        }
      }
    }
    set chosen ""
    foreach option $options {
      if {[free_over [lindex $option 1] [lindex $option 0] $first $last]} {
        set chosen $option
        break
      }
    }
    if {$chosen eq ""} {
      set chosen [list $j $own]
      incr left
    }
    lassign $chosen row name
    for {set i $first} {$i <= $last} {incr i} {
      incr used($name,$row,$i)
    }
    if {$row == $j && $name eq $own} {
      continue
    }

    # the guide moves, and each end gets a stack over both rows between the layers
    set layer [$tech findLayer $name]
    set net [$guide getNet]
    set terminal [$guide isConnectedToTerm]
    set box [$guide getBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set levels [list [[$guide getLayer] getRoutingLevel] [$layer getRoutingLevel]]
    odb::dbGuide_destroy $guide
    set copy [odb::dbGuide_create $net $layer $layer \
      [odb::new_Rect $x0 [lindex $ys $row] $x1 [lindex $ys [expr {$row + 1}]]] 0]
    $copy setIsConnectedToTerm $terminal
    if {$row != $j} {
      lappend levels [[$tech findLayer M5] getRoutingLevel]
      incr shifted
    }
    set low [tcl::mathfunc::min {*}$levels]
    set high [tcl::mathfunc::max {*}$levels]
    set y0 [lindex $ys [expr {min($row, $j)}]]
    set y1 [lindex $ys [expr {max($row, $j) + 1}]]
    foreach end [list $first $last] {
      for {set level $low} {$level <= $high} {incr level} {
        set via [$tech findRoutingLayer [expr {min($level + 1, $high)}]]
        odb::dbGuide_create $net [$tech findRoutingLayer $level] $via \
          [odb::new_Rect [lindex $xs $end] $y0 [lindex $xs [expr {$end + 1}]] $y1] 0
        incr stacks
      }
    }
    incr moved
  }
  set outside [llength [lsearch -all -index 4 $ranked 0]]
  puts "spine layers: [llength $ranked] guides, $outside of them reaching out of the spine,\
    [dict size $on_m2] chosen for M2, $moved moved ($shifted to another row), $stacks stack guides added,\
    $left over every layer's tracks"
  return $left
}

# The guides that detailed routing will follow must fit the spine's tracks.
# Their count goes into the gcell grid for the spine's rows, so that the
# congestion map shows the spine as it will be routed.
proc check_spine_guides {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [$block getGCellGrid]
  set spine [[lindex [$block getBlockages] 0] getBBox]
  set xs [$grid getGridX]
  foreach entry [spine_guides] {
    lassign $entry guide j
    set box [$guide getBox]
    set name [[$guide getLayer] getName]
    set first [lsearch -sorted -integer -bisect $xs [$box xMin]]
    set last [lsearch -sorted -integer -bisect $xs [expr {[$box xMax] - 1}]]
    for {set i $first} {$i <= $last} {incr i} {
      incr used($name,$j,$i)
    }
  }
  set over 0
  set worst 0.0
  foreach j [spine_rows] {
    foreach name {M2 M4 M6} {
      set layer [$tech findLayer $name]
      set capacity [row_capacity $layer $j]
      for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        if {[lindex $xs $i] < [$spine xMin] || [lindex $xs [expr {$i + 1}]] > [$spine xMax]} {
          continue
        }
        set count [expr {[info exists used($name,$j,$i)] ? $used($name,$j,$i) : 0}]
        $grid setUsage $layer $i $j $count
        if {$count > $capacity} {
          incr over [expr {$count - $capacity}]
        }
        if {$capacity > 0} {
          set worst [expr {max($worst, double($count) / $capacity)}]
        }
      }
    }
  }
  if {$over > 0} {
    error "CHECK spine: the guides in the spine need $over tracks more than it has"
  }
  puts [format "CHECK spine: the guides fit the spine's tracks, fullest row and layer at %.0f%%" [expr {100 * $worst}]]
  return $worst
}

# DETOURED NETS
# CUGR sends some nets of two to four pins round the crowded spine, two to
# three times their bounding box: station nets into the partitions' cfg_word
# pins among them, at 435 ps of negative slack. Those nets are routed again
# by FastRoute alone, which sees no other net and so takes them straight.
# Spreading the spine's guides afterwards finds them tracks.
proc guide_length {net} {
  set length 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    incr length [expr {max([$box dx], [$box dy])}]
  }
  return $length
}

# Half the perimeter of the box round a net's pins.
proc pin_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc detoured_nets {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {[$net getSigType] in {POWER GROUND CLOCK} || $pins < 2 || $pins > 4} {
      continue
    }
    set box_length [pin_span $net]
    if {$box_length > 50 * $dbu && [guide_length $net] > 1.6 * $box_length} {
      lappend found $net
    }
  }
  return $found
}

# The clock trunk and the delay lines are few-pin nets over hundreds of
# microns too. CUGR took the trunk to the partitions from about 480 ps to
# 930 ps at SS, with 235 ps of slew, so they are routed again with the
# detoured nets.
proc trunk_nets {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {[$net getSigType] ne "CLOCK" || $pins < 2 || $pins > 8 || [llength [$net getITerms]] == 0} {
      continue
    }
    if {[pin_span $net] > 50 * $dbu} {
      lappend found $net
    }
  }
  return $found
}

# FastRoute puts the trunk's centre net on M2 even with clock nets held to
# M4 to M7, so spreading the spine's guides moves clock guides to M6 first. A
# route of the trunk alone on M6 and M7 did not serve: the signal nets' route
# that followed wrote back the trunk's earlier guides.
proc reroute_detoured_nets {} {
  set nets [concat [detoured_nets] [trunk_nets]]
  if {[llength $nets] == 0} {
    puts "detours: none"
    return
  }
  set before [lmap net $nets {guide_length $net}]
  set_nets_to_route [lmap net $nets {string map {\\ {}} [$net getName]}]
  grt::set_use_cugr 0
  checked_global_route -allow_congestion
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach net $nets length $before {
    puts [format "detours: %-32s %7.1f um, now %7.1f um" [$net getName] \
      [expr {$length / double($dbu)}] [expr {[guide_length $net] / double($dbu)}]]
  }
  puts "detours: [llength $nets] nets routed again"
}
