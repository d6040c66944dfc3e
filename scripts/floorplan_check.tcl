source scripts/checks_lib.tcl

# DESIGN RULES
set bank_master fakeregfile_128x64
set bank_count 8
set processor_pins 571
set top_pins 219
set middle_pins {clk rst_n scan_en cfg_word*}
set synchronizers {u_core_reset_sync u_apb_reset_sync u_cdc/u_core_reset_pclk_sync}

# TOLERANCES
# The flow keeps taps and power straps 0.54 um clear of a bank, so a cell
# inside that ring would find no rails.
set bank_keepout 0.54
# Banks are moved up to put their M4 pins on tracks, so flush means less than
# one M4 pitch above the core edge.
set flush_tolerance 0.048
# hout pins sit on M5 tracks, so W/2 is met to within one M5 pitch.
set pin_offset_tolerance 0.048
# Next to means no pin between and at most this far apart.
set scan_gap_limit 1.0
set spine_edge_allowance 0.054

# PIN GEOMETRY
proc pin_shapes {bterm} {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] eq "NONE"} {
      continue
    }
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $shapes
}

proc signal_pins {} {
  set pins {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend pins $bterm
    }
  }
  return $pins
}

proc pin_group {name groups} {
  foreach {group patterns} $groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $group
      }
    }
  }
  return ""
}

# SETTINGS
proc check_settings {} {
  set start $::failures
  if {$::design eq "ldpc_processor"} {
    set utilization [setting utilization]
    set aspect [setting aspect_ratio]
    if {abs($utilization - $::target_utilization) > 1e-6} {
      fail settings "the flow's utilization is $utilization, not $::target_utilization"
    }
    if {abs($aspect - $::processor_aspect) > 1e-6} {
      fail settings "the flow's aspect ratio is $aspect, not $::processor_aspect"
    }
    set orients [setting macro_orients]
    if {[lsort $orients] ne {MY R0}} {
      fail settings "the flow allows bank orientations $orients"
    }
  } else {
    foreach name {spine_height column_gap} {
      set value [setting $name]
      if {$value > $::channel_limit} {
        fail settings "the flow's $name is $value um, above $::channel_limit um"
      }
    }
    set orients [setting macro_orients]
    if {[lsort $orients] ne {R0 R180}} {
      fail settings "the flow allows partition orientations $orients"
    }
  }
  pass_if_clean $start settings "read from $::settings_path"
}

# AREA, VT AND ASPECT
proc check_area {} {
  set figures [measure_area]
  dict with figures {}
  note area [format "die %.3f x %.3f um, core %.3f x %.3f um, utilization %.2f %%, slvt %.2f %%" \
    $die_width $die_height $core_width $core_height [expr {100 * $utilization}] [expr {100 * $slvt_share}]]
  if {$logic_cells == 0} {
    fail slvt "no logic cells found"
  } elseif {$slvt_share > $::slvt_limit} {
    fail slvt [format "%d of %d logic cells are SLVT (%.2f %%), above %.0f %%" $slvt_cells $logic_cells \
      [expr {100 * $slvt_share}] [expr {100 * $::slvt_limit}]]
  } else {
    pass slvt [format "%.2f %% of %d logic cells" [expr {100 * $slvt_share}] $logic_cells]
  }
  if {$::design ne "ldpc_processor"} {
    return
  }
  if {abs($utilization - $::target_utilization) > $::utilization_tolerance} {
    lassign [outline_at $figures $::target_utilization] width height
    fail utilization [format "%.2f %% is outside %.0f %% +/- %.0f points, the core for 50 %% is %.3f x %.3f um" \
      [expr {100 * $utilization}] [expr {100 * $::target_utilization}] [expr {100 * $::utilization_tolerance}] $width $height]
  } else {
    pass utilization [format "%.2f %%" [expr {100 * $utilization}]]
  }
  set aspect [expr {$die_width / $die_height}]
  if {abs($aspect / $::processor_aspect - 1) > $::aspect_tolerance} {
    fail aspect [format "die is %.3f x %.3f um, %.2f:1 instead of about %.0f:1" $die_width $die_height $aspect $::processor_aspect]
  } else {
    pass aspect [format "%.2f:1" $aspect]
  }
}

# BANKS
proc check_banks {} {
  set start $::failures
  set core [$::block getCoreArea]
  set banks {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    if {[$master getName] ne $::bank_master} {
      fail banks "[$inst getName] is a [$master getName], not a bank"
      continue
    }
    set name [$inst getName]
    lassign [box_of $inst] x0 y0 x1 y1
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail banks "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      fail banks "$name has orientation [$inst getOrient], not R0 or MY"
    }
    set rise [expr {$y0 - [$core yMin]}]
    if {$rise < 0 || [um $rise] >= $::flush_tolerance} {
      fail banks "$name starts [fmt $rise] um above the south core edge, not flush"
    }
    # side of the bank that carries its signal pins
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set box [$iterm getBBox]
      set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
      incr count
    }
    set side [expr {$count > 0 && $sum / $count > ($x0 + $x1) / 2.0 ? "east" : "west"}]
    lappend banks [list $name $x0 $side]
  }
  if {[llength $banks] != $::bank_count} {
    fail banks "[llength $banks] banks found, not $::bank_count"
    return
  }
  set banks [lsort -integer -index 1 $banks]
  foreach {west east} $banks {
    if {[lindex $west 2] ne "east" || [lindex $east 2] ne "west"} {
      fail banks "[lindex $west 0] (pins [lindex $west 2]) and [lindex $east 0] (pins [lindex $east 2]) do not face each other"
    }
  }
  pass_if_clean $start banks "checked $::bank_count banks on the south edge in facing pairs"
}

proc check_keepout {} {
  set margin [expr {round($::bank_keepout * $::dbu)}]
  set zones {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lassign [box_of $inst] x0 y0 x1 y1
      lappend zones [$inst getName] [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
        [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
    }
  }
  set intruders [dict create]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    lassign [box_of $inst] x0 y0 x1 y1
    foreach {bank zone} $zones {
      if {[overlaps $x0 $y0 $x1 $y1 $zone]} {
        dict lappend intruders $bank [$inst getName]
      }
    }
  }
  dict for {bank cells} $intruders {
    fail keepout "[llength $cells] cells within $::bank_keepout um of $bank: [show $cells]"
  }
  if {[dict size $intruders] == 0} {
    pass keepout "no cell within $::bank_keepout um of a bank"
  }
}

# PROCESSOR PINS
proc check_processor_pins {} {
  set start $::failures
  set die [$::block getDieArea]
  set north [$die yMax]
  set half [expr {([$die xMin] + [$die xMax]) / 2.0}]
  set width [$die dx]
  set groups [list hin {hin_data* hin_ctrl*} hout {hout_data* hout_ctrl*} \
    scan_in {scan_in*} scan_out {scan_out*} middle $::middle_pins]
  set pins [signal_pins]
  if {[llength $pins] != $::processor_pins} {
    fail pins "[llength $pins] signal pins, not $::processor_pins"
  }
  set position [dict create]
  set order {}
  foreach bterm $pins {
    set name [$bterm getName]
    set group [pin_group $name $groups]
    if {$group eq ""} {
      collect "pins in no group" $name
      continue
    }
    set shapes [pin_shapes $bterm]
    if {[llength $shapes] == 0} {
      collect "pins not placed" $name
      continue
    }
    set ok 1
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1
      if {$layer ne "M5"} {
        collect "pins not on M5" "$name on $layer"
        set ok 0
      }
      if {$y1 != $north} {
        collect "pins not on the north edge" "$name at y [fmt $y1] um"
        set ok 0
      }
    }
    if {!$ok} {
      continue
    }
    lassign [lindex $shapes 0] layer x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2.0}]
    dict set position $name $x
    lappend order [list $name $group $x]
    if {$group in {hin scan_in} && $x >= $half} {
      collect "west pins in the east half" $name
    }
    if {$group in {hout scan_out} && $x <= $half} {
      collect "east pins in the west half" $name
    }
  }
  report_collected pins
  set order [lsort -real -index 2 $order]

  # lane order and W/2 offset
  set lane -1
  foreach item $order {
    lassign $item name group x
    if {$group ne "hin" || ![regexp {^hin_data\[([0-9]+)\]$} $name -> bit]} {
      continue
    }
    set this_lane [expr {($bit % 64) / 4}]
    if {$this_lane < $lane} {
      collect "hin pins out of lane order" "$name (lane $this_lane) east of lane $lane"
    }
    set lane [expr {max($lane, $this_lane)}]
  }
  set offsets 0
  foreach item $order {
    lassign $item name group x
    if {$group ne "hin"} {
      continue
    }
    set partner [string map {hin_ hout_} $name]
    if {![dict exists $position $partner]} {
      collect "hout pins without a place" $partner
      continue
    }
    set offset [expr {[dict get $position $partner] - $x}]
    if {abs([um $offset] - [um $width] / 2) > $::pin_offset_tolerance} {
      collect [format "hout pins not W/2 = %.3f um east of their hin pin" [expr {[um $width] / 2}]] \
        [format "%s at %.3f um" $partner [um $offset]]
    }
    incr offsets
  }
  report_collected pins

  # neighbours along the edge
  set names [lmap item $order {lindex $item 0}]
  set kinds [lmap item $order {lindex $item 1}]
  foreach {group beside} {scan_in hin scan_out hout middle {}} {
    set first [lsearch -exact $kinds $group]
    set last [lsearch -exact -all $kinds $group]
    if {$first < 0} {
      fail pins "no $group pins on the north edge"
      continue
    }
    set last [lindex $last end]
    set inside [lsort -unique [lrange $kinds $first $last]]
    if {$inside ne [list $group]} {
      fail pins "the $group pins are split by other pins between [lindex $names $first] and [lindex $names $last]"
    }
    if {$beside ne ""} {
      if {[lindex $kinds [expr {$first - 1}]] eq $beside} {
        set gap [expr {[lindex $order $first 2] - [lindex $order [expr {$first - 1}] 2]}]
      } elseif {[lindex $kinds [expr {$last + 1}]] eq $beside} {
        set gap [expr {[lindex $order [expr {$last + 1}] 2] - [lindex $order $last 2]}]
      } else {
        fail pins "the $group pins ([lindex $names $first] to [lindex $names $last]) are not next to the $beside pins"
        continue
      }
      if {[um $gap] > $::scan_gap_limit} {
        fail pins [format "the %s pins are %.3f um from the %s pins, more than %.1f um" $group [um $gap] $beside $::scan_gap_limit]
      }
    } else {
      set west [lindex $order $first 2]
      set east [lindex $order $last 2]
      if {$west > $half || $east < $half} {
        fail pins [format "the middle pins span %.3f to %.3f um and miss the centre at %.3f um" \
          [um $west] [um $east] [um $half]]
      }
    }
  }
  pass_if_clean $start pins "[llength $order] pins on the north edge, $offsets handoff pairs measured"
}

# PARTITIONS
proc check_partitions {} {
  set start $::failures
  set core [$::block getCoreArea]
  set found [dict create]
  foreach inst [$::block getInsts] {
    if {[cell_class [$inst getMaster]] ne "partition"} {
      if {[[$inst getMaster] isBlock]} {
        fail partitions "[$inst getName] is a macro at the top"
      }
      continue
    }
    set name [$inst getName]
    if {![regexp {^u_proc([0-7])$} $name -> index] || [dict exists $found $index]} {
      fail partitions "unexpected partition $name"
      continue
    }
    dict set found $index [concat [list [$inst getOrient]] [box_of $inst]]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail partitions "$name is [$inst getPlacementStatus], not fixed"
    }
  }
  if {[dict size $found] != 8} {
    fail partitions "[dict size $found] of the partitions u_proc0 to u_proc7 found"
    return
  }
  for {set index 0} {$index < 8} {incr index} {
    lassign [dict get $found $index] orient x0 y0 x1 y1
    set wanted [expr {$index < 4 ? "R0" : "R180"}]
    if {$orient ne $wanted} {
      fail partitions "u_proc$index has orientation $orient, not $wanted"
    }
  }
  foreach {row members} {lower {0 1 2 3} upper {4 5 6 7}} {
    set bottoms [lsort -unique [lmap index $members {lindex [dict get $found $index] 2}]]
    if {[llength $bottoms] != 1} {
      fail partitions "the $row row (u_proc[join $members ,u_proc]) is not aligned"
    }
  }
  set lower_top [lindex [lsort -integer [lmap index {0 1 2 3} {lindex [dict get $found $index] 4}]] end]
  set upper_bottom [lindex [lsort -integer [lmap index {4 5 6 7} {lindex [dict get $found $index] 2}]] 0]
  if {$upper_bottom <= $lower_top} {
    fail partitions "u_proc4 to u_proc7 do not stand above u_proc0 to u_proc3"
  }
  foreach {west east} {0 1 1 2 2 3 7 6 6 5 5 4} {
    if {[lindex [dict get $found $west] 1] >= [lindex [dict get $found $east] 1]} {
      fail partitions "u_proc$west is not west of u_proc$east"
    }
  }

  # channels
  lassign [partition_rows] lower upper
  lassign [channels $lower $upper] gaps spine
  lassign $spine x0 y0 x1 y1
  set height [um [expr {$y1 - $y0}]]
  if {$height > $::channel_limit} {
    fail channels [format "spine is %.3f um high, above %.1f um" $height $::channel_limit]
  }
  set widths {}
  foreach {west east gap} $gaps {
    lappend widths [format %.3f [um $gap]]
    if {[um $gap] > $::channel_limit} {
      fail channels [format "gap between %s and %s is %.3f um, above %.1f um" $west $east [um $gap] $::channel_limit]
    }
  }
  note channels [format "spine %.3f um, gaps %s um" $height [join $widths ", "]]

  # top-logic column
  set west_edge [lindex [lsort -integer [dict values [dict map {index item} $found {lindex $item 1}]]] 0]
  if {$west_edge <= [$core xMin]} {
    fail column "no top-logic column west of the partitions"
  }
  set bottoms {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box xMin] == [$core xMin]} {
      lappend bottoms [$box yMin] [$box yMax]
    }
  }
  set covered [$core yMin]
  foreach {bottom top} [lsort -integer -stride 2 $bottoms] {
    if {$bottom > $covered} {
      break
    }
    set covered [expr {max($covered, $top)}]
  }
  if {$covered < [$core yMax]} {
    fail column "the column's rows stop at [fmt $covered] um, below the core top at [fmt [$core yMax]] um"
  }
  set ::column_east $west_edge
  set ::spine $spine
  pass_if_clean $start partitions "8 partitions in two rows about the spine"
}

# SPINE
# The rails of the rows beside the spine are centred on its edges, and so are
# the via pads on them. Such shapes may reach the allowance into the spine.
proc on_spine_edge {shape} {
  lassign $::spine x0 y0 x1 y1
  lassign $shape sx0 sy0 sx1 sy1
  set allowance [expr {round($::spine_edge_allowance * $::dbu)}]
  set centre [expr {($sy0 + $sy1) / 2.0}]
  if {$sy0 < $y0 && $sy1 <= $y0 + $allowance && $centre <= $y0} {
    return 1
  }
  if {$sy1 > $y1 && $sy0 >= $y1 - $allowance && $centre >= $y1} {
    return 1
  }
  return 0
}

proc check_spine {} {
  if {![info exists ::spine] || [llength $::spine] != 4} {
    fail spine "no spine to check"
    return
  }
  lassign $::spine x0 y0 x1 y1
  set problems 0
  set rows {}
  foreach row [$::block getRows] {
    if {[overlaps $x0 $y0 $x1 $y1 [box_of $row]]} {
      lappend rows [$row getName]
    }
  }
  if {[llength $rows] > 0} {
    fail spine "[llength $rows] rows reach into the spine: [show $rows]"
  }
  set cells {}
  foreach inst [$::block getInsts] {
    if {[cell_class [$inst getMaster]] ne "partition" && [$inst getPlacementStatus] ne "NONE"
        && [overlaps $x0 $y0 $x1 $y1 [box_of $inst]]} {
      lappend cells [$inst getName]
    }
  }
  if {[llength $cells] > 0} {
    fail spine "[llength $cells] cells in the spine: [show $cells]"
  }
  set pins {}
  foreach bterm [$::block getBTerms] {
    foreach shape [pin_shapes $bterm] {
      if {[level [lindex $shape 0]] <= 6 && [overlaps $x0 $y0 $x1 $y1 [lrange $shape 1 4]]} {
        lappend pins "[$bterm getName] on [lindex $shape 0]"
      }
    }
  }
  if {[llength $pins] > 0} {
    fail spine "[llength $pins] pins in the spine: [show $pins]"
  }
  set straps [dict create]
  foreach net [$::block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layer [[$via getBottomLayer] getName]
        } else {
          set layer [[$box getTechLayer] getName]
        }
        set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[level $layer] <= 6 && [overlaps $x0 $y0 $x1 $y1 $shape] && ![on_spine_edge $shape]} {
          dict incr straps "[$net getName] $layer"
        }
      }
    }
  }
  dict for {key count} $straps {
    fail spine "$count shapes of [lindex $key 0] on [lindex $key 1] in the spine"
  }
  if {[llength $rows] + [llength $cells] + [llength $pins] + [dict size $straps] == 0} {
    pass spine [format "no rows, cells, pins or straps below M7 in (%.3f %.3f) to (%.3f %.3f)" \
      [um $x0] [um $y0] [um $x1] [um $y1]]
  }
}

# COLUMN STATIONS
# The broadcast and reset registers of column c stand in the gap west of
# u_proc<c>. The gap of column 0 is bounded by the channel limit instead of a
# partition.
proc check_stations {} {
  set start $::failures
  set boxes [dict create]
  foreach inst [$::block getInsts] {
    if {[cell_class [$inst getMaster]] eq "partition"} {
      dict set boxes [$inst getName] [box_of $inst]
    }
  }
  set limit [expr {round($::channel_limit * $::dbu)}]
  set counted 0
  for {set column 0} {$column < 4} {incr column} {
    if {![dict exists $boxes u_proc$column]} {
      fail stations "no partition u_proc$column"
      continue
    }
    set east [lindex [dict get $boxes u_proc$column] 0]
    if {$column == 0} {
      set west [expr {$east - $limit}]
    } elseif {[dict exists $boxes u_proc[expr {$column - 1}]]} {
      set west [lindex [dict get $boxes u_proc[expr {$column - 1}]] 2]
    } else {
      continue
    }
    set registers 0
    foreach inst [$::block getInsts] {
      set name [$inst getName]
      if {![string match u_cfg_station$column/* $name] && ![string match u_rst_station$column/* $name]} {
        continue
      }
      if {![is_clocked [$inst getMaster]]} {
        continue
      }
      incr registers
      lassign [box_of $inst] x0 y0 x1 y1
      if {[$inst getPlacementStatus] eq "NONE"} {
        collect "station registers not placed" $name
      } elseif {$x0 < $west || $x1 > $east} {
        collect "station registers outside the gap of their column" "$name at [fmt $x0] um, gap [fmt $west] to [fmt $east] um"
      }
    }
    if {$registers == 0} {
      fail stations "no station registers found for column $column"
    }
    incr counted $registers
  }
  report_collected stations
  pass_if_clean $start stations "$counted station registers checked"
}

# TOP PINS
proc check_top_pins {} {
  set start $::failures
  set die [$::block getDieArea]
  set groups {west {llr_* pay_* scan_in* scan_out* scan_en clk rst_n pclk presetn} north {apb_*}}
  set placed 0
  if {[llength [signal_pins]] != $::top_pins} {
    fail pins "[llength [signal_pins]] signal pins, not $::top_pins"
  }
  foreach bterm [signal_pins] {
    set name [$bterm getName]
    set side [pin_group $name $groups]
    if {$side eq ""} {
      collect "pins in no group" $name
      continue
    }
    set shapes [pin_shapes $bterm]
    if {[llength $shapes] == 0} {
      collect "pins not placed" $name
      continue
    }
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1
      if {$side eq "west" && $x0 != [$die xMin]} {
        collect "pins not on the west edge" $name
      }
      if {$side eq "north" && $y1 != [$die yMax]} {
        collect "pins not on the north edge" $name
      }
      if {$side eq "north" && [info exists ::column_east] && $x1 > $::column_east} {
        collect "APB pins east of the top-logic column" "$name at [fmt $x0] um"
      }
    }
    incr placed
  }
  report_collected pins
  pass_if_clean $start pins "$placed pins checked on the west and north edges"
}

# SCAN FLOPS
# The top's flow keeps every synchronizer stage off the chains as a plain
# flop (::scan_excluded in its clock settings), since a chain through a
# synchronizer's first stage would break the crossing. Those names count as
# synchronizer stages too.
proc flow_scan_excluded {} {
  set path flow/$::design/clock.tcl
  if {![file readable $path]} {
    abort "cannot read the flow's clock settings $path"
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  if {![regexp -line {^set ::scan_excluded \{([^\}]*)\}} $text -> patterns] || [llength $patterns] == 0} {
    abort "the flow's clock settings $path set no ::scan_excluded"
  }
  return $patterns
}

proc is_synchronizer_stage {inst} {
  foreach pattern $::scan_excluded {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  foreach prefix $::synchronizers {
    if {[string match $prefix/* [$inst getName]]} {
      foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getName] in {RESETN SETN}} {
          return 1
        }
      }
    }
  }
  return 0
}

proc check_scan_flops {} {
  set ::scan_excluded [expr {$::design eq "ldpc_decoder" ? [flow_scan_excluded] : {}}]
  set plain {}
  set excepted {}
  set ::scan_flops {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![is_clocked $master]} {
      continue
    }
    set name [$master getName]
    if {[string match SDFH* $name]} {
      lappend ::scan_flops $inst
    } elseif {[string match ICG* $name]} {
      continue
    } elseif {$::design eq "ldpc_decoder" && [is_synchronizer_stage $inst]} {
      lappend excepted [$inst getName]
    } else {
      lappend plain "[$inst getName] ($name)"
    }
  }
  if {[llength $plain] > 0} {
    fail scan "[llength $plain] sequential cells are not scan flops: [show $plain]"
  } elseif {[llength $::scan_flops] == 0} {
    fail scan "no scan flops found"
  } else {
    pass scan "[llength $::scan_flops] scan flops, [llength $excepted] synchronizer stages excepted"
  }
}

# CHAINS
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

# Buffers and inverters pass the chain on.
set repeaters [dict create]

proc is_repeater {master} {
  if {[dict exists $::repeaters $master]} {
    return [dict get $::repeaters $master]
  }
  set inputs 0
  set outputs 0
  set others 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT { incr inputs }
      OUTPUT { incr outputs }
      default { incr others }
    }
  }
  set result [expr {![$master isBlock] && ![is_clocked $master] && $inputs == 1 && $outputs == 1 && $others == 0}]
  dict set ::repeaters $master $result
  return $result
}

# Chain elements reached from a net: scan inputs of flops, scan inputs of
# partitions and scan output ports.
proc chain_sinks {net} {
  set sinks {}
  set seen [dict create $net 1]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend sinks [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [string match SDFH* [$master getName]]} {
        lappend sinks [list flop $inst]
      } elseif {[cell_class $master] eq "partition" && [string match scan_in* $pin]} {
        lappend sinks [list partition $inst $pin]
      } elseif {[is_repeater $master]} {
        set next [output_net $inst]
        if {$next ne "NULL" && ![dict exists $seen $next]} {
          dict set seen $next 1
          lappend queue $next
        }
      }
    }
  }
  return $sinks
}

# Clock port that reaches a flop, through buffers, inverters and clock gates.
proc clock_domain {inst} {
  set net [pin_net $inst CLK]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    set master [$cell getMaster]
    if {[string match ICG* [$master getName]]} {
      set net [pin_net $cell CLK]
    } elseif {[is_repeater $master]} {
      set net ""
      foreach iterm [$cell getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
          set net [$iterm getNet]
        }
      }
    } else {
      return ""
    }
  }
  return ""
}

# First cell or port behind a net, past buffers and inverters.
proc source_behind {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set cell [$driver getInst]
    if {![is_repeater [$cell getMaster]]} {
      return [list cell $cell]
    }
    set net NULL
    foreach iterm [$cell getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        set net [$iterm getNet]
      }
    }
  }
  return {}
}

proc check_chains {chain_count} {
  set flops $::scan_flops
  set tied 0
  foreach inst $flops {
    lassign [source_behind [pin_net $inst SI]] kind object
    if {$kind eq ""} {
      incr tied
    } elseif {$kind eq "cell" && ($object eq $inst || [[$object getMaster] getType] in {CORE_TIEHIGH CORE_TIELOW})} {
      incr tied
    }
  }
  if {$tied == [llength $flops]} {
    if {[info exists ::env(CHAINS)] && $::env(CHAINS) eq "required"} {
      fail chains "not stitched: every scan flop has its SI tied off or to its own output"
    } else {
      note chains "not stitched: every scan flop has its SI tied off or to its own output"
    }
    return
  }
  if {$tied > 0} {
    fail chains "partly stitched: $tied of [llength $flops] scan flops still have SI tied off or to their own output"
    return
  }

  set on_chain [dict create]
  set lengths {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$::block findBTerm scan_in\[$chain\]]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      fail chains "chain $chain has no scan_in\[$chain\] port or net"
      continue
    }
    set net [$port getNet]
    set length 0
    set domains {}
    set partitions {}
    while 1 {
      set sinks [chain_sinks $net]
      if {[llength $sinks] != 1} {
        fail chains "chain $chain has [llength $sinks] successors on net [$net getName] after $length flops"
        break
      }
      lassign [lindex $sinks 0] kind object pin
      if {$kind eq "port"} {
        if {$object ne "scan_out\[$chain\]"} {
          fail chains "chain $chain ends at $object"
        }
        break
      }
      if {$kind eq "partition"} {
        lappend partitions [$object getName]
        if {$pin ne "scan_in\[$chain\]"} {
          fail chains "chain $chain enters [$object getName] at $pin"
        }
        set net [pin_net $object [string map {scan_in scan_out} $pin]]
        if {$net eq "NULL"} {
          fail chains "chain $chain stops inside [$object getName]"
          break
        }
        continue
      }
      if {[dict exists $on_chain $object]} {
        fail chains "chain $chain meets [$object getName] again (on chain [dict get $on_chain $object])"
        break
      }
      dict set on_chain $object $chain
      incr length
      set domain [clock_domain $object]
      if {$domain eq ""} {
        fail chains "clock of [$object getName] does not trace back to a port"
      }
      dict set domains $domain 1
      set net [output_net $object]
    }
    if {[dict size $domains] > 1} {
      fail chains "chain $chain mixes the clocks [join [dict keys $domains] { and }]"
    }
    if {$::design eq "ldpc_decoder"} {
      set wanted [expr {$chain < 8 ? [lmap index {0 1 2 3 4 5 6 7} {string cat u_proc $index}] : {}}]
      if {$partitions ne $wanted} {
        fail chains "chain $chain passes the partitions {$partitions}, not {$wanted}"
      }
      set clock [expr {$chain < 8 ? "clk" : "pclk"}]
      if {[dict size $domains] == 1 && [dict keys $domains] ne $clock} {
        fail chains "chain $chain holds [dict keys $domains] flops, not $clock"
      }
    }
    lappend lengths $length
  }
  set missing [expr {[llength $flops] - [dict size $on_chain]}]
  if {$missing > 0} {
    fail chains "$missing scan flops are on no chain"
  }
  note chains "chain lengths [join $lengths {, }]"
  if {$missing == 0 && [llength $lengths] == $chain_count} {
    pass chains "$chain_count chains stitched"
  }
}

# ROUTING LAYERS
proc wire_layers {wire} {
  set paths [lmap code {PATH JUNCTION SHORT VWIRE} {set odb::dbWireDecoder_$code}]
  set layers [dict create]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in $paths} {
      dict set layers [[$decoder getLayer] getName] 1
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      dict set layers [[[$decoder getTechVia] getTopLayer] getName] 1
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      dict set layers [[[$decoder getVia] getTopLayer] getName] 1
    }
  }
  return [dict keys $layers]
}

proc check_layers {top_layer} {
  lassign [setting_signal_layers] bottom setting_top
  if {$setting_top ne $top_layer} {
    fail layers "the flow routes signals up to $setting_top, not $top_layer"
  }
  set stored [$::block getMaxRoutingLayer]
  if {$stored > 0 && $stored != [level $top_layer]} {
    fail layers "the database routes signals up to level $stored, not $top_layer"
  }
  foreach bterm [signal_pins] {
    foreach shape [pin_shapes $bterm] {
      if {[level [lindex $shape 0]] > [level $top_layer]} {
        fail layers "pin [$bterm getName] is on [lindex $shape 0], above $top_layer"
      }
    }
  }
  # Partitions keep power below M7 too, the top puts its mesh on M8 and M9.
  set power_top [expr {$::design eq "ldpc_processor" ? $top_layer : "M9"}]
  set high [dict create]
  foreach net [$::block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [level [[$box getTechLayer] getName]] > [level $power_top]} {
          dict incr high "[$net getName] [[$box getTechLayer] getName]"
        }
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && ![$net isSpecial]} {
      foreach layer [wire_layers $wire] {
        if {[level $layer] > [level $top_layer]} {
          dict incr high "[$net getName] $layer"
        }
      }
    }
  }
  dict for {key count} $high {
    fail layers "$count shapes of [lindex $key 0] on [lindex $key 1], above the allowed layers"
  }
  if {[dict size $high] == 0} {
    pass layers "signals up to $top_layer, power up to $power_top"
  }
}

# MAIN
run_guarded {
  open_database
  read_settings
  set hard_blocks [setting hard_blocks]
  note database "$design from $db_path, settings from $settings_path"
  switch $design {
    ldpc_processor {
      check_settings
      check_area
      check_banks
      check_keepout
      check_processor_pins
      check_scan_flops
      check_chains 8
      check_layers M6
    }
    ldpc_decoder {
      check_settings
      check_area
      check_partitions
      check_spine
      check_stations
      check_top_pins
      check_scan_flops
      check_chains 9
      check_layers M7
    }
    default {
      abort "no checks are written for the design $design"
    }
  }
  finish_checks
}
