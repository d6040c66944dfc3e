# VIEWS
# The partition's Liberty is read per corner from PROC_VIEWS. The placed
# processor has a slow view only, written with ideal clocks, and it then serves
# every corner as a stand-in.
set proc_views $::env(PROC_VIEWS)

proc partition_lib {corner} {
  set lib $::proc_views/ldpc_processor_$corner.lib
  if {[file readable $lib]} {
    return $lib
  }
  set stand_in $::proc_views/ldpc_processor_SS.lib
  if {$corner ne "SS" && [file readable $stand_in] && ![file readable $::proc_views/ldpc_processor_FF.lib]} {
    puts "VIEWS stand-in: no $corner view in $::proc_views, the slow view serves $corner"
    return $stand_in
  }
  error "views: cannot read $lib"
}

proc routed_views {} {
  return [file readable $::proc_views/ldpc_processor_FF.lib]
}

proc read_top_views {corners} {
  suppress_message STA 1212
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat [corner_libs $corner $::vt_tags] [list $::sram_lib [partition_lib $corner]]] {
      read_liberty -corner $corner $lib
    }
  }
  set ::lefs [list $::tech_lef]
  foreach tag $::vt_tags {
    lappend ::lefs [cell_lef $tag]
  }
  lappend ::lefs $::sram_lef $::proc_views/ldpc_processor.lef
  foreach lef $::lefs {
    read_lef $lef
  }
}

# The database keeps the abstract it was floorplanned with. The views read
# now must have the same outline and pins, or the top would be routed to pins
# that the partition does not have.
proc check_partition_lef {} {
  set lef $::proc_views/ldpc_processor.lef
  set handle [open $lef]
  set text [read $handle]
  close $handle
  set master [[ord::get_db] findMaster ldpc_processor]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set problems {}
  if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height]} {
    error "CHECK views: no SIZE in $lef"
  }
  if {round($width * $dbu) != [$master getWidth] || round($height * $dbu) != [$master getHeight]} {
    lappend problems "outline $width x $height"
  }
  set shapes [dict create]
  set pin ""
  set supply 0
  foreach line [split $text \n] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      PIN {
        set pin [lindex $words 1]
        set supply 0
      }
      USE {
        set supply [expr {[lindex $words 1] in {POWER GROUND}}]
      }
      LAYER {
        set layer [lindex $words 1]
      }
      RECT {
        if {$pin ne "" && !$supply} {
          dict lappend shapes $pin [list $layer {*}[lmap value [lrange $words 1 4] {expr {round($value * $dbu)}}]]
        }
      }
      END {
        if {[lindex $words 1] eq $pin} {
          if {$supply} {
            dict unset shapes $pin
          }
          set pin ""
        }
      }
    }
  }
  set pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr pins
    set name [$mterm getName]
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {![dict exists $shapes $name]} {
      lappend problems "pin $name missing"
    } elseif {[lsort $boxes] ne [lsort [dict get $shapes $name]]} {
      lappend problems "pin $name moved"
    }
  }
  if {$pins != [dict size $shapes]} {
    lappend problems "[dict size $shapes] signal pins in the LEF against $pins in the database"
  }

  # partition layers closed to the top
  set obstructions [dict create]
  if {[regexp {\n\s*OBS\s*\n(.*?)\n\s*END\s*\n} $text -> section]} {
    foreach line [split $section \n] {
      set words [regexp -all -inline {\S+} $line]
      switch -- [lindex $words 0] {
        LAYER {
          set layer [lindex $words 1]
        }
        RECT {
          dict lappend obstructions $layer [lmap value [lrange $words 1 4] {expr {round($value * $dbu)}}]
        }
      }
    }
  }
  set outline [list 0 0 [$master getWidth] [$master getHeight]]
  foreach layer {M1 M2 M3 M4 M5 M6} {
    set boxes {}
    foreach box [$master getObstructions] {
      if {[[$box getTechLayer] getName] eq $layer} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set given [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
    if {$outline ni $given} {
      lappend problems "$layer not obstructed over the whole outline"
    }
    if {[lsort $boxes] ne [lsort $given]} {
      lappend problems "$layer obstructions differ"
    }
  }
  if {[llength $problems] > 0} {
    error "CHECK views: $lef differs from the placed abstract: [lrange $problems 0 9]"
  }
  puts "CHECK views: $lef has the database's outline, $pins signal pins and M1 to M6 obstructed"
}

# The partition's own clock insertion, from the clock tree arcs of its view:
# midway between the earliest and the latest register. The placed view was
# written with ideal clocks, so it has none.
proc partition_insertion {corner} {
  if {![routed_views]} {
    return 0.0
  }
  set handle [open [partition_lib $corner]]
  set text [read $handle]
  close $handle
  set times {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s+cell_rise\(scalar\) \{\s+values\("([0-9.]+)"\)}]
    if {![regexp $pattern $text -> value]} {
      error "views: no ${kind}_clock_tree_path in [partition_lib $corner]"
    }
    lappend times $value
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

proc partitions {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "ldpc_processor"} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

# SCAN CHAINS THROUGH PARTITIONS
# A chain enters a partition at scan_in[k] and leaves it at scan_out[k] of the
# same instance. Elements are {flop inst} or {block inst k}.
proc top_scan_successor {net} {
  set found {}
  set nets [list [list $net 0]]
  while {[llength $nets] > 0} {
    set next {}
    foreach entry $nets {
      lassign $entry net inversions
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend found [list port [$bterm getName] $inversions]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDF* $master] && $pin eq "SI"} {
          lappend found [list flop $inst $inversions]
        } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $pin -> index]} {
          lappend found [list block [list $inst $index] $inversions]
        } elseif {[regexp {^(BUF|INV)} $master -> kind]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next [list $output [expr {$inversions + ($kind eq "INV")}]]
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

proc trace_top_chains {} {
  set block [ord::get_db_block]
  set chains {}
  for {set chain 0} {[$block findBTerm scan_in\[$chain\]] ne "NULL"} {incr chain} {
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set elements {}
    set inversions 0
    while {1} {
      set found [top_scan_successor $net]
      if {[llength $found] != 1} {
        error "CHECK scan: chain $chain forks or stops after [llength $elements] elements, at net [$net getName]"
      }
      lassign [lindex $found 0] kind object extra
      incr inversions $extra
      if {$kind eq "port"} {
        if {$object ne "scan_out\[$chain\]"} {
          error "CHECK scan: chain $chain ends at $object"
        }
        break
      }
      if {$kind eq "flop"} {
        lappend elements [list flop $object]
        incr inversions
        set net [[$object findITerm QN] getNet]
      } else {
        lassign $object inst index
        lappend elements [list block $inst $index]
        set net [[$inst findITerm scan_out\[$index\]] getNet]
        if {$net eq "NULL"} {
          error "CHECK scan: [$inst getName]/scan_out\[$index\] is unconnected"
        }
      }
      if {[llength $elements] > 100000} {
        error "CHECK scan: chain $chain loops"
      }
    }
    lappend chains [list $elements [expr {$inversions % 2}]]
  }
  return $chains
}

# The partition's chains as its scan stage wrote them: {k {length inverted flops}}.
proc read_partition_chains {file} {
  if {![file readable $file]} {
    error "CHECK scan: cannot read the partition's chains $file"
  }
  set handle [open $file]
  set chains [dict create]
  set current -1
  foreach line [split [read $handle] \n] {
    if {[regexp {^chain ([0-9]+) \S+ \S+ length ([0-9]+) inverted ([01])$} $line -> current length inverted]} {
      dict set chains $current [list $length $inverted {}]
    } elseif {$line ne "" && $current >= 0} {
      dict set chains $current [lreplace [dict get $chains $current] 2 2 \
        [concat [lindex [dict get $chains $current] 2] [list $line]]]
    } elseif {$line ne ""} {
      error "CHECK scan: unparsed line in $file: $line"
    }
  }
  close $handle
  dict for {index chain} $chains {
    if {[llength [lindex $chain 2]] != [lindex $chain 0]} {
      error "CHECK scan: chain $index of $file lists [llength [lindex $chain 2]] flops, its header [lindex $chain 0]"
    }
  }
  return $chains
}

# Clock domain of a flop: the clock port behind its clock pin, through clock
# gates and buffers.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 50} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Every scan flop of the top is on exactly one chain, a chain's flops share
# one clock, chains 0 to 7 pass the partitions in order and no synchronizer
# stage is on a chain. The file lists the partitions' flops under their
# instance, so each chain is complete from port to port.
proc write_top_chains {file report partition_file} {
  set partition_chains [read_partition_chains $partition_file]
  set chains [trace_top_chains]
  set seen [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      dict set seen [$inst getName] 0
    }
  }
  set handle [open $file w]
  set summary [open $report w]
  puts $summary [format "%-6s %-12s %-12s %-6s %7s %7s %s" chain input output clock top total inverted]
  set index 0
  foreach chain $chains {
    lassign $chain elements inverted
    set names {}
    set blocks {}
    set clocks {}
    set top 0
    foreach element $elements {
      if {[lindex $element 0] eq "flop"} {
        set inst [lindex $element 1]
        set name [$inst getName]
        foreach pattern $::scan_excluded {
          if {[string match $pattern $name]} {
            error "CHECK scan: synchronizer stage $name is on chain $index"
          }
        }
        dict incr seen $name
        lappend clocks [clock_root [$inst findITerm CLK]]
        lappend names $name
        incr top
      } else {
        lassign $element - inst pin
        if {$pin != $index} {
          error "CHECK scan: chain $index enters [$inst getName] at scan_in\[$pin\]"
        }
        if {![dict exists $partition_chains $pin]} {
          error "CHECK scan: $partition_file has no chain $pin"
        }
        lassign [dict get $partition_chains $pin] length block_inverted flops
        set inverted [expr {($inverted + $block_inverted) % 2}]
        lappend blocks [$inst getName]
        lappend clocks [clock_root [$inst findITerm clk]]
        foreach flop $flops {
          lappend names [$inst getName]/$flop
        }
      }
    }
    set clocks [lsort -unique $clocks]
    if {[llength $clocks] != 1 || $clocks eq ""} {
      error "CHECK scan: chain $index has the clocks {$clocks}"
    }
    set expected {}
    if {$index < 8} {
      for {set column 0} {$column < 8} {incr column} {
        lappend expected u_proc$column
      }
    }
    if {$blocks ne $expected} {
      error "CHECK scan: chain $index passes the partitions {$blocks}, expected {$expected}"
    }
    puts $handle "chain $index scan_in\[$index\] scan_out\[$index\] length [llength $names] inverted $inverted"
    foreach name $names {
      puts $handle $name
    }
    puts $summary [format "%-6d %-12s %-12s %-6s %7d %7d %d" $index scan_in\[$index\] scan_out\[$index\] \
      $clocks $top [llength $names] $inverted]
    incr index
  }
  close $handle
  close $summary
  dict for {name count} $seen {
    if {$count != 1} {
      error "CHECK scan: $name is on $count chains"
    }
  }
  puts "CHECK scan: [dict size $seen] top flops on [llength $chains] chains, each once, one clock a chain"
  set handle [open $report]
  puts [read $handle]
  close $handle
}

# SCAN HOPS
# Manhattan distance of each hop from its driving pin (scan_in port, QN or a
# partition's scan_out) to the next scan input, with buffers left out. The
# first hop, the longest and the last of every chain are listed.
proc scan_hop_point {element side} {
  lassign $element kind object index
  if {$kind eq "port"} {
    set box [[[ord::get_db_block] findBTerm $object] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {$kind eq "flop"} {
    set pin [expr {$side eq "in" ? "SI" : "QN"}]
  } else {
    set pin [expr {$side eq "in" ? "scan_in" : "scan_out"}]\[$index\]
  }
  return [lrange [[$object findITerm $pin] getAvgXY] 1 2]
}

proc write_scan_hops {handle} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts $handle [format "%-6s %8s %8s %8s  %s" chain first longest last "longest from, to"]
  set index 0
  foreach chain [trace_top_chains] {
    set elements [concat [list [list port scan_in\[$index\]]] [lindex $chain 0] [list [list port scan_out\[$index\]]]]
    set hops {}
    for {set position 1} {$position < [llength $elements]} {incr position} {
      set from [lindex $elements $position-1]
      set to [lindex $elements $position]
      lassign [scan_hop_point $from out] x0 y0
      lassign [scan_hop_point $to in] x1 y1
      set names [lmap element [list $from $to] {
        expr {[lindex $element 0] eq "port" ? [lindex $element 1] : [[lindex $element 1] getName]}
      }]
      lappend hops [list [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}] {*}$names]
    }
    set longest [lindex [lsort -real -decreasing -index 0 $hops] 0]
    puts $handle [format "%-6d %8.1f %8.1f %8.1f  %s, %s" $index [lindex $hops 0 0] [lindex $longest 0] \
      [lindex $hops end 0] [lindex $longest 1] [lindex $longest 2]]
    incr index
  }
}

# CLOCK FIGURES
# Insertion and skew of each clock at the top's own registers, and the
# arrival at every partition pin, alone and with the partition's insertion.
proc top_register_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Registers that a data port reaches or that drive one, by clock: the
# sign-off clock check holds them close to their clock's mean arrival.
proc port_registers {} {
  set domain [dict create]
  foreach clock {clk pclk} {
    foreach pin [top_register_pins $clock] {
      dict set domain $pin $clock
    }
  }
  set found [dict create]
  set ports {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni {rst_n presetn scan_en}} {
      lappend ports [list $port [get_fanout -from $port -endpoints_only -only_cells -flat]]
    }
  }
  foreach port [all_outputs] {
    lappend ports [list $port [get_fanin -to $port -startpoints_only -only_cells -flat]]
  }
  foreach entry $ports {
    foreach cell [lindex $entry 1] {
      set inst [sta::sta_to_db_inst $cell]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
        continue
      }
      foreach pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
        if {[dict exists $domain $pin]} {
          dict lappend found [dict get $domain $pin] $pin
        }
      }
    }
  }
  return [dict map {clock pins} $found {lsort -unique $pins}]
}

proc report_clock_figures {file title} {
  worst_slack -max
  set handle [open $file w]
  puts $handle "# $title"
  puts $handle [format "%-24s %-3s %7s %7s %7s %7s" "registers (ps)" "" early mean late skew]
  set register_mean [dict create]
  foreach clock {clk pclk} {
    set pins [top_register_pins $clock]
    dict for {corner times} [clock_arrivals $pins] {
      lassign $times early mean late
      dict set register_mean $clock,$corner $mean
      puts $handle [format "%-24s %-3s %7.1f %7.1f %7.1f %7.1f" "$clock ([llength $pins])" $corner \
        $early $mean $late [expr {$late - $early}]]
    }
  }
  puts $handle ""
  puts $handle [format "%-24s %-3s %7s %7s %7s %7s" "partition pins (ps)" "" early late inside slew]
  set means [dict create]
  foreach inst [partitions] {
    set pin [get_pins [$inst getName]/clk]
    dict for {corner times} [clock_arrivals [list $pin]] {
      lassign $times early mean late
      dict lappend means $corner $mean
      puts $handle [format "%-24s %-3s %7.1f %7.1f %7.1f %7.1f" [$inst getName]/clk $corner $early $late \
        [expr {$mean + [partition_insertion $corner]}] [get_property $pin slew_max_rise]]
    }
  }
  puts $handle ""
  dict for {corner values} $means {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $handle [format "partition pin spread %-3s %7.1f ps" $corner \
      [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
    puts $handle [format "partition insertion  %-3s %7.1f ps" $corner [partition_insertion $corner]]
    if {[dict exists $register_mean clk,$corner]} {
      puts $handle [format "top minus partitions %-3s %7.1f ps" $corner \
        [expr {[dict get $register_mean clk,$corner] - $mean - [partition_insertion $corner]}]]
    }
  }
  puts $handle ""
  puts $handle [format "%-24s %-3s %7s %7s" "port registers (ps)" "" count offset]
  dict for {clock pins} [port_registers] {
    set offsets [dict create]
    foreach pin $pins {
      dict for {corner times} [clock_arrivals [list $pin]] {
        set offset [expr {[lindex $times 1] - [dict get $register_mean $clock,$corner]}]
        if {![dict exists $offsets $corner] || abs($offset) > abs([dict get $offsets $corner])} {
          dict set offsets $corner $offset
        }
      }
    }
    dict for {corner offset} $offsets {
      puts $handle [format "%-24s %-3s %7d %7.1f" $clock $corner [llength $pins] $offset]
    }
  }
  puts $handle ""
  report_crossings $handle
  close $handle
  report_clock_skew -digits 1 >> $file
  set handle [open $file]
  puts [read $handle]
  close $handle
}

# CROSSINGS
# Top registers that launch into a partition or capture from it, against the
# partition's own registers (pin arrival plus insertion). A positive offset
# means the top's register is clocked later.
proc crossing_registers {cells} {
  set pins {}
  foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    lappend pins {*}[get_pins -of_objects $cell -filter "is_register_clock == 1"]
  }
  return $pins
}

proc report_crossings {handle} {
  set crossings [list \
    "entry -> u_proc0" u_proc0 [get_fanin -to [get_pins u_proc0/hin_*] -startpoints_only -only_cells -flat] \
    "u_proc7 -> exit" u_proc7 [get_fanout -from [get_pins u_proc7/hout_*] -endpoints_only -only_cells -flat]]
  foreach inst [partitions] {
    set name [$inst getName]
    lappend crossings "station -> $name" $name \
      [get_fanin -to [get_pins [list $name/cfg_word* $name/rst_n]] -startpoints_only -only_cells -flat]
  }
  puts $handle [format "%-24s %-3s %7s %7s %7s %7s" "crossings (ps)" "" count top inside offset]
  foreach {title partition cells} $crossings {
    set pins [crossing_registers $cells]
    if {[llength $pins] == 0} {
      error "clock figures: no top register on the crossing $title"
    }
    set inside [clock_arrivals [list [get_pins $partition/clk]]]
    dict for {corner times} [clock_arrivals $pins] {
      set target [expr {[lindex [dict get $inside $corner] 1] + [partition_insertion $corner]}]
      puts $handle [format "%-24s %-3s %7d %7.1f %7.1f %7.1f" $title $corner [llength $pins] \
        [lindex $times 1] $target [expr {[lindex $times 1] - $target}]]
    }
  }
}

# WIRE LAYERS
# Sign-off allows no signal or clock wire above M7.
proc check_wire_layers {file} {
  set handle [open $file]
  set layers [regexp -all -inline -line {^(M[0-9]+|Pad)\s+[0-9.]+um} [read $handle]]
  close $handle
  if {[llength $layers] == 0} {
    error "CHECK layers: no wire length by layer in $file"
  }
  foreach {line layer} $layers {
    if {$layer ni {M1 M2 M3 M4 M5 M6 M7}} {
      error "CHECK layers: signal wires on $layer"
    }
  }
  puts "CHECK layers: signal and clock wires on M7 and below"
}

# CONGESTION
# Usage over capacity of every gcell and layer, as global routing left it,
# with the totals by layer and the spine's own overflow. FastRoute counts
# blocked tracks as used, so a partition reads full in its figures, and CUGR
# as absent, so it reads empty in CUGR's.
proc write_congestion {file summary} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    error "CHECK congestion: the database has no gcell grid after global routing"
  }
  set spine {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set spine [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {$spine eq ""} {
    error "CHECK congestion: no spine blockage found"
  }
  lassign $spine spine_x0 spine_y0 spine_x1 spine_y1
  set xs [concat [$grid getGridX] [[$block getDieArea] xMax]]
  set ys [concat [$grid getGridY] [[$block getDieArea] yMax]]
  set handle [open $file w]
  foreach inst [partitions] {
    set box [$inst getBBox]
    puts $handle "block [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  puts $handle "spine $spine"
  puts $handle "dbu [$block getDbUnitsPerMicron]"
  set totals [dict create]
  set spine_worst 0.0
  set spine_overflow 0
  set layers [lmap name {M2 M3 M4 M5 M6 M7} {[ord::get_db_tech] findLayer $name}]
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x0 [lindex $xs $i]
    set x1 [lindex $xs [expr {$i + 1}]]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set y0 [lindex $ys $j]
      set y1 [lindex $ys [expr {$j + 1}]]
      set x [expr {($x0 + $x1) / 2}]
      set y [expr {($y0 + $y1) / 2}]
      set in_spine [expr {$x >= $spine_x0 && $x <= $spine_x1 && $y >= $spine_y0 && $y <= $spine_y1}]
      set usage 0
      set capacity 0
      set worst 0.0
      foreach layer $layers {
        set cap [expr {round([$grid getCapacity $layer $i $j])}]
        set use [expr {round([$grid getUsage $layer $i $j])}]
        incr usage $use
        incr capacity $cap
        dict incr totals [$layer getName],usage $use
        dict incr totals [$layer getName],capacity $cap
        if {$use > $cap} {
          dict incr totals [$layer getName],overflow [expr {$use - $cap}]
          if {$in_spine} {
            incr spine_overflow [expr {$use - $cap}]
          }
        }
        if {$cap > 0} {
          set worst [expr {max($worst, double($use) / $cap)}]
        }
      }
      if {$in_spine} {
        set spine_worst [expr {max($spine_worst, $worst)}]
      }
      puts $handle "gcell $x0 $y0 $x1 $y1 $usage $capacity [format %.3f $worst]"
    }
  }
  close $handle
  set handle [open $summary w]
  puts $handle [format "%-6s %10s %10s %8s %8s" layer usage capacity share overflow]
  foreach layer $layers {
    set name [$layer getName]
    set capacity [dict get $totals $name,capacity]
    puts $handle [format "%-6s %10d %10d %7.1f%% %8d" $name [dict get $totals $name,usage] $capacity \
      [expr {100.0 * [dict get $totals $name,usage] / max($capacity, 1)}] \
      [expr {[dict exists $totals $name,overflow] ? [dict get $totals $name,overflow] : 0}]]
  }
  puts $handle [format "spine: fullest gcell at %.0f%% of its tracks, %d tracks of overflow as routed" \
    [expr {100 * $spine_worst}] $spine_overflow]
  close $handle
  set handle [open $summary]
  puts [read $handle]
  close $handle
  return $spine_overflow
}

# BUMPS
# Each rail's vertical M9 straps, west to east: {x0 y0 x1 y1}.
proc m9_straps {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL"} {
    error "CHECK bumps: no net $net_name"
  }
  set found {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {[llength $found] == 0} {
    error "CHECK bumps: $net_name has no M9 straps"
  }
  return [lsort -integer -index 0 $found]
}

# Each rail has a bump every 40 um along the straps and on every second of
# its straps across them (43.2 um, since the straps repeat every 21.6 um).
# The rails alternate, so a VSS bump stands midway between four VDD bumps.
# Every bump feeds its rail at five points on the strap under its 16 um pad.
# Result: {net {{x y} ...}} in database units.
proc bump_feed_points {straps} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pad [expr {round(16 * $dbu)}]
  set row_pitch [expr {round(20 * $dbu)}]
  # the rows are centred on the straps' full length, and a strap that falls
  # short of its bumps fails below
  set all [concat {*}[dict values $straps]]
  set low [tcl::mathfunc::min {*}[lmap strap $all {lindex $strap 1}]]
  set high [tcl::mathfunc::max {*}[lmap strap $all {lindex $strap 3}]]
  set rows [expr {($high - $low - $pad) / $row_pitch + 1}]
  set first_row [expr {$low + ($high - $low - ($rows - 1) * $row_pitch) / 2}]
  set points [dict create VDD {} VSS {}]
  foreach net {VDD VSS} parity {0 1} {
    set index 0
    foreach strap [dict get $straps $net] {
      if {$index % 2 == $parity} {
        lassign $strap x0 y0 x1 y1
        set x [expr {($x0 + $x1) / 2}]
        for {set row $parity} {$row < $rows} {incr row 2} {
          set y [expr {$first_row + $row * $row_pitch}]
          foreach step {-2 -1 0 1 2} {
            set point_y [expr {$y + $step * $pad / 4}]
            if {$point_y < $y0 || $point_y > $y1} {
              error [format "CHECK bumps: the %s bump at %.3f %.3f reaches past its strap" $net \
                [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
            }
            dict lappend points $net [list $x $point_y]
          }
        }
      }
      incr index
    }
  }
  return $points
}

# Every point must lie on an M9 strap of its own rail and on none of the other's.
proc check_feed_points {points straps} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach net {VDD VSS} {
    foreach point [dict get $points $net] {
      lassign $point x y
      foreach name {VDD VSS} {
        set inside 0
        foreach strap [dict get $straps $name] {
          lassign $strap x0 y0 x1 y1
          if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            set inside 1
            break
          }
        }
        if {$inside != ($name eq $net)} {
          error [format "CHECK bumps: feed point %.3f %.3f of %s is %son %s" [expr {$x / double($dbu)}] \
            [expr {$y / double($dbu)}] $net [expr {$inside ? "" : "not "}] $name]
        }
      }
    }
  }
  puts "CHECK bumps: [llength [dict get $points VDD]] VDD and [llength [dict get $points VSS]] VSS feed points, each on its own rail's M9 straps"
}

# ROUTING SETTINGS
# Layers as in the block's setup. The router derates every
# layer by the spine's adjustment, and the column's rows by the block's usual
# amount through a region that stops one micron short of the partitions and of
# the die edge and leaves out M7. In a gcell without tracks (a partition's
# edge, the die edge, under an M7 strap) a region's reduction wraps round to a
# huge capacity (GRT-0113, GRT-0114), so the global route is checked for that
# message.
proc top_routing_settings {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 $::spine_adjustment
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set edge [tcl::mathfunc::min {*}[lmap inst [partitions] {[$inst getBBox] xMin}]]
  set die [$block getDieArea]
  set column [list 1.0 1.0 [expr {($edge - $dbu) / double($dbu)}] [expr {([$die yMax] - $dbu) / double($dbu)}]]
  set extra [expr {1.0 - (1.0 - $::column_adjustment) / (1.0 - $::spine_adjustment)}]
  foreach layer {M2 M3 M4 M5 M6} {
    set_global_routing_region_adjustment $column -layer $layer -adjustment $extra
  }
}

proc check_router_log {text} {
  set wrapped [regexp -all -line {^\[WARNING GRT-011[34]\]} $text]
  if {$wrapped > 0} {
    error "CHECK adjustment: the router's capacity wrapped round in $wrapped places (GRT-0113, GRT-0114)"
  }
  puts "CHECK adjustment: no capacity wrapped round"
}

proc checked_global_route {args} {
  check_router_log [capture [list global_route {*}$args]]
}
