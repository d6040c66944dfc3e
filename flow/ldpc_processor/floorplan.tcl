set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# Cells, taps and banks fill half the core. Taps are estimated at one cell
# every 25 um of row plus two endcaps, which is within 0.2 % of what tapcell adds.
set row_height 0.27
set margin 1.08
set width_step 0.864
set std_area [instance_area std]
set macro_area [instance_area macro]
set core_estimate [expr {($std_area + $macro_area) / $utilization}]
set core_width [expr {sqrt($core_estimate * $aspect_ratio)}]
set tap_area [expr {($core_estimate / $row_height) * (1.0 / 25 + 2.0 / $core_width) * 0.108 * $row_height}]
set core_target [expr {($std_area + $macro_area + $tap_area) / $utilization}]
set die_width [expr {ceil((sqrt($core_target * $aspect_ratio) + 2 * $margin) / $width_step) * $width_step}]
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {ceil($core_target / $core_width / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "outline: cells %.1f, banks %.1f, taps %.1f um2, die %.3f x %.3f um" \
  $std_area $macro_area $tap_area $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $kit_dir/openRoad/make_tracks.tcl

# BANKS
# Four facing pairs flush with the south core edge: the west bank of a pair is
# mirrored (MY) so both banks show their M4 pins to the channel between them.
set bank_width 8.36
set channel 11.88
set pair_width [expr {2 * $bank_width + $channel}]
set pair_gap [expr {($core_width - 4 * $pair_width) / 3}]
if {$pair_gap < 14} {
  error "floorplan: only $pair_gap um between bank pairs"
}
set banks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    foreach {bank pattern} $bank_patterns {
      if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
        dict lappend banks $bank $inst
      }
    }
  }
}
foreach bank $bank_order {
  if {![dict exists $banks $bank] || [llength [dict get $banks $bank]] != 1} {
    error "floorplan: bank $bank matches [expr {[dict exists $banks $bank] ? [llength [dict get $banks $bank]] : 0}] instances"
  }
}
foreach {west east} $bank_order pair {0 1 2 3} {
  set x [expr {$margin + $pair * ($pair_width + $pair_gap)}]
  place_macro -macro_name [[dict get $banks $west] getName] -location [list $x $margin] -orientation MY
  place_macro -macro_name [[dict get $banks $east] getName] \
    -location [list [expr {$x + $bank_width + $channel}] $margin] -orientation R0
}

# PINS
# Every signal pin is on M5 along the north edge. A hin pin and its hout pin are
# exactly half the die width apart, so that the hop between neighbours is the
# same length for every bit. Five M5 tracks between pins.
set track 0.048
set track_offset 0.012
set step 5
set half_tracks [expr {round($die_width / 2 / $track)}]
set pin_y [expr {$die_height}]

proc handoff_pins {prefix} {
  set pins {}
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend pins ${prefix}_ctrl\[$bit\]
  }
  for {set lane 0} {$lane < 16} {incr lane} {
    foreach word {0 1 2 3} {
      for {set bit 0} {$bit < 4} {incr bit} {
        lappend pins ${prefix}_data\[[expr {64 * $word + 4 * $lane + $bit}]\]
      }
    }
  }
  return $pins
}

proc place_north {pin track_index} {
  set x [expr {$::track_offset + $track_index * $::track}]
  place_pin -pin_name $pin -layer M5 -location [list $x $::pin_y] \
    -pin_size {0.024 0.24} -force_to_die_boundary -placed_status
}

set middle {}
for {set bit 0} {$bit < 12} {incr bit} { lappend middle cfg_word\[$bit\] }
lappend middle rst_n clk scan_en
for {set bit 12} {$bit < 24} {incr bit} { lappend middle cfg_word\[$bit\] }
set first_track [expr {([llength $middle] / 2 + 2) * $step}]
set slot 0
foreach pin [handoff_pins hin] out_pin [handoff_pins hout] {
  place_north $pin [expr {$first_track + $slot * $step}]
  place_north $out_pin [expr {$half_tracks + $first_track + $slot * $step}]
  incr slot
}
incr slot
for {set bit 0} {$bit < 8} {incr bit} {
  place_north scan_in\[$bit\] [expr {$first_track + $slot * $step}]
  place_north scan_out\[$bit\] [expr {$half_tracks + $first_track + $slot * $step}]
  incr slot
}
if {$first_track + $slot * $step >= $half_tracks - ([llength $middle] / 2 + 1) * $step} {
  error "floorplan: north edge too short for the pins"
}
set index [expr {$half_tracks - ([llength $middle] / 2) * $step}]
foreach pin $middle {
  place_north $pin $index
  incr index $step
}
foreach port [get_ports *] {
  set bterm [$block findBTerm [get_full_name $port]]
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "floorplan: port [get_full_name $port] has no place"
  }
}

# TAPS AND TIES
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 0.54 -halo_width_y 0.54

# POWER
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 straps every 2.7 um: at 5.4 um the thin M2 rails between them dropped
# 0.65% at the clock buffers, against the partition's 0.6%.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
define_pdn_grid -name banks -macro -cells fakeregfile_128x64 -voltage_domains CORE \
  -halo {0.54 0.54 0.54 0.54}
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
pdngen
