source flow/lib/common.tcl
source flow/lib/backend.tcl

read_corner_views {SS FF}
read_db $out/5_2_route.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
routing_settings
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# The routed block is judged on its own extraction, which reads slews and
# hold differently from the global routes that the last repair saw.
define_process_corner -ext_model_index 0 X
timed extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out/eco_before.spef
foreach corner {SS FF} {
  read_spef -corner $corner $out/eco_before.spef
}
report_stage_timing $out/reports/eco_before.txt "Routed timing before the ECO, SS and FF, extracted parasitics"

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
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

set states_before [instance_states]
set pins_before [net_pins]

# REPAIR
# Slew and capacitance first, with the scan enable free as in the earlier
# stages, then hold. The first routed block read 12 pins of one 46-load net
# at up to 330 ps of slew against 320, and hold at FF at +0.8 ps. Hold is
# repaired up to 10 ps: the 6 ps that flat timing at the top costs, with room
# for the difference between this extraction and sign-off's.
set eco_slew_margin 10
set eco_hold_margin 10
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
timed repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
set_case_analysis 0 [get_ports scan_en]

# LONG NETS
# repair_design left a 60-load select net whose driver switches in 32 ps
# while its routed wires brought 340 ps to the far loads. A net that still
# misses the slew limit, less the margin, gets a second driver for the
# farther half of its loads, placed at their centre.
proc slew_violating_nets {} {
  set text [capture {report_check_types -max_slew -violators}]
  set nets {}
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
    lappend nets [get_full_name [get_nets -of_objects [get_pins $pin]]]
  }
  return [lsort -unique $nets]
}

proc split_net {name} {
  set block [ord::get_db_block]
  set net [get_nets $name]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1 || [llength [get_pins -of_objects $net -filter "direction == input"]] < 4} {
    puts "ECO: $name left as it is, with no single driving cell or under 4 loads"
    return
  }
  lassign [[[sta::sta_to_db_pin $driver] getInst] getLocation] dx dy
  set ranked {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    lappend ranked [list $pin [expr {abs($x - $dx) + abs($y - $dy)}] $x $y]
  }
  set ranked [lsort -integer -index 1 $ranked]
  set far [lrange $ranked [expr {[llength $ranked] / 2}] end]
  set pins {}
  set sx 0
  set sy 0
  foreach entry $far {
    lassign $entry pin distance x y
    lappend pins $pin
    incr sx $x
    incr sy $y
  }
  set units [$block getDbUnitsPerMicron]
  set location [list [expr {double($sx) / [llength $far] / $units}] [expr {double($sy) / [llength $far] / $units}]]
  incr ::split_count
  insert_buffer -buffer_cell BUFx10_ASAP7_75t_L -load_pins $pins -location $location \
    -buffer_name eco_split_$::split_count -net_name eco_split_net_$::split_count
  puts "ECO: [llength $ranked] loads of $name, the [llength $far] farthest moved to a buffer at $location"
}

set_max_transition [expr {320 * (100 - $eco_slew_margin) / 100.0}] [current_design]
set ::split_count 0
foreach name [slew_violating_nets] {
  split_net $name
}

timed repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
check_placement

# The nets whose pins changed, or that reach a cell that moved or changed
# size, are counted for the report. The detailed router then gets every
# signal net without its wires, since it routes all nets afresh and took the
# old wires of untouched nets for obstacles (726,164 markers halfway through
# its first pass). The global routes stay as guides.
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
set destroyed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "ECO: [expr {[dict size $states_after] - [dict size $states_before]}] cells added, [dict size $changed] nets touched, $destroyed nets to route again"
timed global_route -end_incremental -congestion_report_file $out/reports/congestion_eco.rpt

# DETAILED ROUTE
set_thread_count $::env(ROUTE_THREADS)
timed detailed_route -output_drc $out/reports/eco_drc.rpt -output_maze $out/eco_maze.log \
  -drc_report_iter_step 10 -verbose 1
set_thread_count $::env(THREADS)
check_route_report $out/reports/eco_drc.rpt

# CHECKS AND REPORTS
global_connect
check_placement
check_macros $macro_orients
check_supplies
write_db $out/5_3_eco.odb
finish_stage eco
