source flow/lib/common.tcl
source flow/lib/backend.tcl
source flow/lib/partitions.tcl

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

# EXTRACTED PARASITICS
define_process_corner -ext_model_index 0 X
timed extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out/eco_before.spef
foreach corner {SS FF} {
  read_spef -corner $corner $out/eco_before.spef
}
report_stage_timing $out/reports/eco_before.txt "Routed timing before the ECO, SS and FF, extracted parasitics"
report_clock_figures $out/reports/eco_clocks_before.txt "Routed clocks before the ECO, extracted parasitics"

# STATE BEFORE THE EDITS
proc instance_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  return $states
}

set states_before [instance_states]
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
  }
}

# HOLD REPAIR
# The top is routed in full and its wires stay, unlike the processor's ECO:
# a detailed route of the whole top takes over an hour. The placed cells are
# locked, so that only the new buffers are legalized, and only the nets that
# reach a new or changed cell lose their wires.
set eco_hold_margin 15
set eco_route_passes 20
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental
timed repair_timing -hold -hold_margin $eco_hold_margin
timed detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

set states_after [instance_states]
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $states_before $name] && [dict get $states_before $name] eq [dict get $states_after $name]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
  if {![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] ne $pins} {
    dict set touched [$net getName] $net
  }
}
# Nets with a marker left by the route lose their wires too, so that the
# router takes them up afresh.
set handle [open $out/reports/route_drc.rpt]
set marked 0
foreach {line name} [regexp -all -inline {net:(\S+)} [read $handle]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![dict exists $touched [$net getName]]} {
    dict set touched [$net getName] $net
    incr marked
  }
}
close $handle
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [expr {[dict size $states_after] - [dict size $states_before]}] cells added,\
  [dict size $touched] nets to route again, $marked of them for the route's markers"
timed global_route -end_incremental -congestion_report_file $out/reports/congestion_eco.rpt

# DETAILED ROUTE
set_thread_count $::env(ROUTE_THREADS)
timed detailed_route -output_drc $out/reports/eco_drc.rpt -output_maze $out/eco_maze.log \
  -drc_report_iter_step 10 -verbose 1 -droute_end_iter $eco_route_passes
set_thread_count $::env(THREADS)

# Markers that the ECO's route leaves are handed on to sign-off, which
# judges routing and DRC, and counted in the final summary.
if {[catch {check_route_report $out/reports/eco_drc.rpt} message]} {
  if {![regexp {^CHECK routing: [0-9]+ violations} $message]} {
    error $message
  }
  puts "ECO: $message"
}

# CHECKS AND REPORTS
global_connect
check_placement
check_macros $macro_orients
check_supplies
write_db $out/5_3_eco.odb
finish_stage eco
