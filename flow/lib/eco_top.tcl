source flow/lib/common.tcl
source flow/lib/backend.tcl
source flow/lib/partitions.tcl
source flow/lib/spine_top.tcl

read_top_views {SS FF}
read_db $out/5_2_route.odb
check_partition_lef
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_parasitics
top_routing_settings
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# FIGURES
proc violator_count {check} {
  set text [capture_quiet [list report_check_types -$check -violators]]
  return [regexp -all -line {\(VIOLATED\)} $text]
}

proc marker_count {file} {
  if {![file readable $file]} {
    error "eco: no router report $file"
  }
  set handle [open $file]
  set count [regexp -all -line {^violation type} [read $handle]]
  close $handle
  return $count
}

proc worst_slack_at {corner side} {
  set path [lindex [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    error "eco: no $side path at $corner"
  }
  return [format %.1f [get_property $path slack]]
}

proc figures {markers} {
  return [list [worst_slack_at SS max] [worst_slack_at FF min] [worst_slack_at SS min] [violator_count max_slew] \
    [violator_count max_capacitance] [llength [[ord::get_db_block] getInsts]] $markers]
}

# EXTRACTED PARASITICS
# Every net keeps its extraction through the repair, and the nets that the
# repair creates or changes are estimated from placement. Without the
# placement estimates the resizer falls back to wire-load models (EST-0027).
define_process_corner -ext_model_index 0 X
timed extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out/eco_before.spef
estimate_parasitics -placement
foreach corner {SS FF} {
  read_spef -corner $corner $out/eco_before.spef
}
report_stage_timing $out/reports/eco_before.txt "Routed timing before the ECO, SS and FF, extracted parasitics"
set before [figures [marker_count $out/reports/route_drc.rpt]]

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
set_dont_touch $spanning
global_route -start_incremental
set eco_slew_margin 10
set eco_setup_margin 5
set eco_hold_margin 5
timed repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
timed repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp -skip_buffer_removal
timed repair_timing -hold -hold_margin $eco_hold_margin
unset_dont_touch $spanning

# PLACEMENT
# The cells that the repair left alone are locked, so that the legalizer moves
# only new and resized cells and the global routes of other nets stay valid.
set statuses [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $states_before $name] && [lindex [dict get $states_before $name] end] eq [[$inst getMaster] getName]} {
    dict set statuses $name [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}
move_cells_into_rows
timed detailed_placement
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
check_placement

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
timed global_route -end_incremental -congestion_report_file $out/reports/congestion_eco.rpt

# SPINE LAYERS
# FastRoute put new 200 um hops on M2 along the spine, where the routed
# repeaters then saw 660 ps of slew. The spine's guides are dealt out again
# as in the global-route stage.
spread_spine_guides
check_spine_guides

# DETAILED ROUTE
# Every signal net loses its wires and is routed again from its global route,
# as in the processor's ECO. With the untouched nets' wires kept, the router
# counted 587,045 markers at 10% of its first pass, whether those nets kept
# their guides or not.
# A repair that changed nothing keeps the routed wires, since a fresh route
# of the top takes about an hour and would only repeat the route stage.
if {$added == 0 && [dict size $changed] == 0} {
  puts "ECO: nothing changed, the routed wires are kept"
  file copy -force $out/reports/route_drc.rpt $out/reports/eco_drc.rpt
} else {
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "ECO: $destroyed nets to route again"
  set route_args {}
  if {[info exists ::env(ROUTE_END_PASS)]} {
    lappend route_args -droute_end_iter $::env(ROUTE_END_PASS)
  }
  set_thread_count $::env(ROUTE_THREADS)
  timed detailed_route -output_drc $out/reports/eco_drc.rpt -output_maze $out/eco_maze.log \
    -drc_report_iter_step 10 -verbose 1 {*}$route_args
  set_thread_count $::env(THREADS)
}
check_antennas -report_file $out/reports/eco_antennas.txt

# EXTRACTED PARASITICS AFTER
timed extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out/eco_after.spef
foreach corner {SS FF} {
  read_spef -corner $corner $out/eco_after.spef
}
report_stage_timing $out/reports/eco_after.txt "Routed timing after the ECO, SS and FF, extracted parasitics"
set after [figures [marker_count $out/reports/eco_drc.rpt]]

set handle [open $out/reports/eco_summary.txt w]
puts $handle [format "%-26s %10s %10s" figure before after]
foreach label {"setup WNS SS (ps)" "hold WNS FF (ps)" "hold WNS SS (ps)" "slew violators" "capacitance violators" \
    "instances" "router markers"} old $before new $after {
  puts $handle [format "%-26s %10s %10s" $label $old $new]
}
puts $handle [format "%-26s %10d" "cells added" $added]
puts $handle [format "%-26s %10d" "nets touched" [dict size $changed]]
close $handle
set handle [open $out/reports/eco_summary.txt]
puts [read $handle]
close $handle
puts "ECO: [lindex $after end] router markers, see $out/reports/eco_drc.rpt"

# CHECKS AND REPORTS
global_connect
check_placement
check_macros $macro_orients
check_supplies
write_db $out/5_3_eco.odb
finish_stage eco
