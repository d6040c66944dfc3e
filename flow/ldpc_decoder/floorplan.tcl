set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PARTITIONS
# Found by master and numbered by the index in their instance names.
set partitions [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ldpc_processor"} {
    regexp {([0-9]+)} [$inst getName] -> index
    dict set partitions $index $inst
  }
}
if {[lsort -integer [dict keys $partitions]] ne {0 1 2 3 4 5 6 7}} {
  error "floorplan: expected partitions 0 to 7, found [dict keys $partitions]"
}
set master [[dict get $partitions 0] getMaster]
set part_width [expr {[$master getWidth] / double($dbu)}]
set part_height [expr {[$master getHeight] / double($dbu)}]

# OUTLINE
# Two rows of four partitions face the spine. The top logic takes a full-height
# column on the west side, sized from its cell area.
set row_height 0.27
set margin 1.08
set core_height [expr {2 * $part_height + $spine_height}]
set std_area [instance_area std]
# Partition origins fall on a 0.432 um grid (sites and M5 tracks). The R180
# row then moves by half a track to put its pins on tracks, so the core keeps
# one grid step of slack on the east side.
set grid 0.432
set column_width [expr {ceil(($margin + $std_area / $column_utilization / $core_height) / $grid) * $grid - $margin}]
set core_width [expr {$column_width + 4 * ($column_gap + $part_width) + $grid}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "outline: top cells %.1f um2, column %.3f um, die %.3f x %.3f um" \
  $std_area $column_width $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $kit_dir/openRoad/make_tracks.tcl

# Lower row west to east in R0, upper row east to west in R180, so that every
# hop between neighbours is as long as half a partition plus a gap.
set column_x {}
for {set column 0} {$column < 4} {incr column} {
  lappend column_x [expr {$margin + $column_width + $column_gap + $column * ($part_width + $column_gap)}]
}
set upper_y [expr {$margin + $part_height + $spine_height}]
for {set index 0} {$index < 4} {incr index} {
  place_macro -macro_name [[dict get $partitions $index] getName] \
    -location [list [lindex $column_x $index] $margin] -orientation R0
  place_macro -macro_name [[dict get $partitions [expr {$index + 4}]] getName] \
    -location [list [lindex $column_x [expr {3 - $index}]] $upper_y] -orientation R180
}

# SPINE
# No rows, cells, pins or straps below M7 between the two rows.
set spine [list [lindex $column_x 0] [expr {$margin + $part_height}] \
  [expr {[lindex $column_x 3] + $part_width}] $upper_y]
set spine_dbu [lmap value $spine {expr {round($value * $dbu)}}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= [lindex $spine_dbu 1] && [$box yMax] <= [lindex $spine_dbu 3]} {
    set site [$row getSite]
    set sites [expr {([lindex $spine_dbu 0] - [$box xMin]) / [$site getWidth]}]
    lassign [$row getOrigin] origin_x origin_y
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $sites [$site getWidth]
  }
}
odb::dbBlockage_create $block {*}$spine_dbu

# PINS
# Stream, scan, clock and reset ports on the west edge (M4), the APB port on
# the north edge above the column (M5).
proc sorted_ports {pattern} {
  set ports {}
  foreach port [get_ports $pattern] {
    lappend ports [get_full_name $port]
  }
  return [lsort -dictionary $ports]
}

set west [concat [sorted_ports llr_*] [sorted_ports scan_in*] [sorted_ports {clk rst_n pclk presetn scan_en}] \
  [sorted_ports scan_out*] [sorted_ports pay_*]]
set west_step [expr {($part_height - 2.0) / [llength $west]}]
set west_step [expr {floor($west_step / 0.048) * 0.048}]
set y [expr {$margin + 1.0}]
foreach pin $west {
  place_pin -pin_name $pin -layer M4 -location [list 0 $y] -pin_size {0.24 0.024} -force_to_die_boundary -placed_status
  set y [expr {$y + $west_step}]
}
if {$y > $margin + $part_height} {
  error "floorplan: west pins reach the spine"
}

set north [sorted_ports apb_*]
set north_step [expr {floor(($column_width - 1.0) / [llength $north] / 0.048) * 0.048}]
if {$north_step < 0.192} {
  error "floorplan: column too narrow for the APB pins"
}
set x [expr {$margin + 0.5}]
foreach pin $north {
  place_pin -pin_name $pin -layer M5 -location [list $x $die_height] -pin_size {0.024 0.24} -force_to_die_boundary -placed_status
  set x [expr {$x + $north_step}]
}

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 0.54 -halo_width_y 0.54

# COLUMN STATIONS
# The broadcast and reset registers of column c stand in the gap west of it,
# packed into the gap's rows from the top of the lower row down, so clear of
# the spine. They are fixed before global placement.
set lower_top [expr {round(($margin + $part_height) * $dbu)}]
# Taps that the tap pass put into a gap row are stepped over.
set taps [dict create]
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [$box xMin] [$box xMax]
  }
}

proc past_taps {x width taps} {
  set moved 1
  while {$moved} {
    set moved 0
    foreach {x0 x1} $taps {
      if {$x < $x1 && $x + $width > $x0} {
        set x $x1
        set moved 1
      }
    }
  }
  return $x
}

for {set column 0} {$column < 4} {incr column} {
  set gap_x0 [expr {round(([lindex $column_x $column] - $column_gap) * $dbu)}]
  set gap_x1 [expr {round([lindex $column_x $column] * $dbu)}]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] > $gap_x0 && [$box xMax] <= $gap_x1 && [$box yMax] <= $lower_top} {
      lappend rows [list [$box yMin] $row]
    }
  }
  set rows [lsort -integer -decreasing -index 0 $rows]
  if {[llength $rows] == 0} {
    error "floorplan: no rows in the gap of column $column"
  }
  set members {}
  foreach inst [$block getInsts] {
    if {[string match u_cfg_station$column/* [$inst getName]] || [string match u_rst_station$column/* [$inst getName]]} {
      lappend members $inst
    }
  }
  if {[llength $members] == 0} {
    error "floorplan: no registers found for the station of column $column"
  }
  # two sites are left at each end of a row for its endcaps
  set site_width [[[lindex $rows 0 1] getSite] getWidth]
  set row_index 0
  set x -1
  foreach inst $members {
    # The inverters drive the hop to the next gap. They are sized for it here,
    # because repair would upsize them in place over their abutting neighbours.
    if {[regexp {^INVx([0-9]+)_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> size suffix] && $size < 3} {
      $inst swapMaster [[ord::get_db] findMaster INVx3_$suffix]
    }
    set width [[$inst getMaster] getWidth]
    while 1 {
      if {$row_index >= [llength $rows]} {
        error "floorplan: gap of column $column too small for its station"
      }
      lassign [lindex $rows $row_index] y row
      if {$x < 0} {
        set row_x0 [[$row getBBox] xMin]
        set x [expr {$row_x0 + (max($gap_x0 - $row_x0, 0) / $site_width + 2) * $site_width}]
      }
      set x [past_taps $x $width [expr {[dict exists $taps $y] ? [dict get $taps $y] : {}}]]
      if {$x + $width <= [[$row getBBox] xMax] - 2 * $site_width} {
        break
      }
      incr row_index
      set x -1
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr x $width
  }
}

# POWER
# Rails in the top's own rows join M7 straps by via stacks. The M7 straps run
# over the partitions too and land on their M6 pins. M8 and M9 form the mesh.
# The M7 pitch is a twentieth of the column pitch, with one VSS and VDD pair
# centred in every gap. At 10.8 um the pair fell at the edge of gap 1, and the
# clock trunk's buffers 5 to 9 um away along the M1 and M2 rails dropped 18 mV.
set strap_width 0.544
set strap_spacing 0.448
set strap_pitch [expr {round(($part_width + $column_gap) / 20 / 0.002) * 0.002}]
set gap_centre [expr {[lindex $column_x 0] - $column_gap / 2}]
set strap_offset [expr {fmod($gap_centre - $margin - ($strap_width + $strap_spacing) / 2, $strap_pitch)}]
puts [format "power: M7 pair pitch %.3f um, offset %.3f um" $strap_pitch $strap_offset]
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114
define_pdn_grid -name partitions -macro -cells ldpc_processor -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
pdngen
