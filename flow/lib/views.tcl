source flow/lib/common.tcl
source flow/lib/backend.tcl

set corner $::env(CORNER)
set views $::env(VIEWS)

# ABSTRACT
# The top's IR analysis attaches a partition's whole current to one point of
# each of its supply pin shapes, so straps given whole put it all on the
# partition's centre line (4.3% of drop there, against 0.6% with the current
# spread). Each strap is therefore given as overlapping pieces, each about
# one M7 strap pitch of the top long, so that the current enters along the
# straps as the partition's cells draw it. The overlap keeps every via of the
# top's M7 straps inside one piece.
proc split_supply_pins {file piece overlap} {
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  set supply 0
  set result {}
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      PIN {
        set supply [expr {[lindex $words 1] in {VDD VSS}}]
      }
      END {
        if {[lindex $words 1] in {VDD VSS}} {
          set supply 0
        }
      }
    }
    if {!$supply || [lindex $words 0] ne "RECT"} {
      lappend result $line
      continue
    }
    lassign [lrange $words 1 4] x0 y0 x1 y1
    set indent [string range $line 0 [expr {[string first RECT $line] - 1}]]
    set count [expr {max(1, round(($x1 - $x0) / $piece))}]
    set step [expr {($x1 - $x0) / $count}]
    for {set index 0} {$index < $count} {incr index} {
      set left [expr {max($x0, $x0 + $index * $step - $overlap / 2)}]
      set right [expr {min($x1, $x0 + ($index + 1) * $step + $overlap / 2)}]
      lappend result [format "%sRECT  %.3f %s %.3f %s ;" $indent $left $y0 $right $y1]
    }
  }
  set handle [open $file w]
  puts -nonewline $handle [join $result \n]
  close $handle
}

# The abstract writer leaves the outer 1.08 um of the partition open on M1 to
# M6, where the partition's straps end, and the top routed a signal into one.
# The obstructions of those layers therefore cover the whole outline. The
# signal pins stay reachable, since the router treats a block's obstruction
# over its own pins as pin access, as it did on M5 before.
proc cover_outline {file layers} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height]} {
    error "views: no SIZE in $file"
  }
  set result {}
  set layer ""
  set inside 0
  foreach line [split $text \n] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      OBS {
        set inside 1
      }
      LAYER {
        set layer [lindex $words 1]
      }
      RECT {
        if {$inside && $layer in $layers} {
          set indent [string range $line 0 [expr {[string first RECT $line] - 1}]]
          set line [format "%sRECT  0 0 %s %s ;" $indent $width $height]
        }
      }
      END {
        set inside 0
      }
    }
    lappend result $line
  }
  set handle [open $file w]
  puts -nonewline $handle [join $result \n]
  close $handle
}

if {$corner eq "LEF"} {
  read_views
  read_db $out/6_final.odb
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  split_supply_pins $views/$design.lef 10.8 1.0
  cover_outline $views/$design.lef {M1 M2 M3 M4 M5 M6}
  finish_stage views_lef
  exit
}

# DERATED CHECKS
# write_timing_model ignores the session's derates, so the setup and hold
# values at the inputs lacked the 5% of the data path and of the clock
# inside the partition (a third of the views' optimism against flat timing).
# Each value is set again from the derated timer, as the model defines it:
# the data's delay from the pin to the register, less (hold: plus) the
# clock's delay to the register, plus the library's check. Without derates
# this gives the written values, all 1,160 of them, to 0.01 ps.
proc derated_checks {} {
  set_clock_uncertainty 0 [all_clocks]
  set margins [dict create]
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    if {$name in {VDD VSS}} {
      continue
    }
    foreach edge {rise fall} {
      foreach {side type} {max setup_rising min hold_rising} {
        set worst ""
        foreach path [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 50 \
            -endpoint_path_count 1] {
          if {![$path is_check]} {
            continue
          }
          set start [get_property [lindex [get_property $path points] 0] arrival]
          set data [expr {[sta::time_sta_ui [$path data_arrival_time]] - $start}]
          set clock_delay [sta::time_sta_ui [$path target_clk_delay]]
          set check [sta::time_sta_ui [$path margin]]
          if {$side eq "max"} {
            set margin [expr {$data - $clock_delay + $check}]
          } else {
            set margin [expr {$clock_delay - $data + $check}]
          }
          if {$worst eq "" || $margin > $worst} {
            set worst $margin
          }
        }
        if {$worst ne ""} {
          dict set margins [list $name $type $edge] $worst
        }
      }
    }
  }
  return $margins
}

# The same values from the data inputs' worst slacks after one timing
# update, some fifty times faster than a path search from each port. The
# paths from one port share its arrival, so the worst slack gives the worst
# margin: the capture edge less the arrival and the slack for setup, the
# arrival less the slack for hold. The last characterisation point is
# checked against derated_checks.
proc slack_checks {inputs} {
  set period [get_property [get_clocks clk] period]
  set margins [dict create]
  foreach port $inputs {
    set name [get_full_name $port]
    set vertex [lindex [[sta::find_pin $name] vertices] 0]
    foreach edge {rise fall} {
      foreach {side type} {max setup_rising min hold_rising} {
        set slack [get_property $port slack_${side}_$edge]
        set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
        if {$path eq "NULL" || abs($slack) > 1e6} {
          continue
        }
        set arrival [sta::time_sta_ui [$path arrival]]
        if {$side eq "max"} {
          set margin [expr {$period - $arrival - $slack}]
        } else {
          set margin [expr {$arrival - $slack}]
        }
        dict set margins [list $name $type $edge] $margin
      }
    }
  }
  return $margins
}

proc compare_checks {searched fast} {
  set largest 0.0
  dict for {key value} $searched {
    if {![dict exists $fast $key]} {
      error "views: no check from the slacks for $key"
    }
    set largest [expr {max($largest, abs($value - [dict get $fast $key]))}]
  }
  if {[dict size $fast] != [dict size $searched] || $largest > 0.01} {
    error "views: the slacks give [dict size $fast] checks and the path search [dict size $searched],\
      largest difference [format %.3f $largest] ps"
  }
  puts [format "views: %d checks from the slacks match the path search to %.4f ps" [dict size $fast] $largest]
}

# Clock to output of every output, by edge and side: the arrival and the
# slew at the pin. Taken with the derates unset, since the top derates the
# view's arcs as it does any cell's.
proc output_timing {} {
  set timing [dict create]
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach side {max min} {
        foreach path [find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 1 \
            -endpoint_path_count 1] {
          if {[$path is_output_delay]} {
            dict set timing [list $name $edge $side] \
              [list [sta::time_sta_ui [$path data_arrival_time]] [get_property $port slew_${side}_$edge]]
          }
        }
      }
    }
  }
  return $timing
}

# SLEW TABLES
# Each check becomes a table over the data slew (index_1) and the clock slew
# (index_2). Each clock to output arc becomes two, one with the latest
# arrival and one with the earliest, over the clock slew and the load axis
# of write_timing_model. The top takes the later of the two for setup and
# the earlier for hold. OpenSTA keeps only one of two identical arcs, so the
# pair is told apart by complementary conditions on the clock pin. The arcs
# are timed at each load at the first clock slew and moved at each clock
# slew by the change of the arrival at the SDC's load. The wire inside is
# part of these arcs, so an output pin no longer carries its capacitance,
# which write_timing_model gives it and the top would add to the load.
proc table_list {values} {
  return [join [lmap value $values {format %.5f $value}] ", "]
}

proc table_lines {indent header index_1 index_2 rows} {
  set lines [list "$indent$header \{" "$indent  index_1(\"[table_list $index_1]\");"]
  if {$index_2 ne ""} {
    lappend lines "$indent  index_2(\"[table_list $index_2]\");"
  }
  set values [lmap row $rows {format {"%s"} [table_list $row]}]
  lappend lines "$indent  values([join $values ", \\\n$indent         "]);" "$indent\}"
  return $lines
}

proc check_group {indent pin type data_slews clock_slews checks} {
  set lines [list "${indent}timing() \{" "$indent  related_pin : \"clk\";" "$indent  timing_type : $type;"]
  foreach edge {rise fall} {
    set key [list $pin $type $edge]
    set rows {}
    foreach data_slew $data_slews {
      set row {}
      foreach clock_slew $clock_slews {
        set margins [dict get $checks [list $clock_slew $data_slew]]
        if {![dict exists $margins $key]} {
          error "views: no derated check for $key at $data_slew ps data and $clock_slew ps clock slew"
        }
        lappend row [dict get $margins $key]
      }
      lappend rows $row
    }
    lappend lines {*}[table_lines "$indent  " "${edge}_constraint(check_slews)" $data_slews $clock_slews $rows]
  }
  lappend lines "$indent\}"
  return $lines
}

proc arc_groups {indent pin template loads clock_slews shifted loaded} {
  set lines {}
  foreach {side condition} {max clk min !clk} {
    lappend lines "${indent}timing() \{" "$indent  related_pin : \"clk\";" "$indent  timing_type : rising_edge;" \
      "$indent  when : \"$condition\";"
    foreach edge {rise fall} {
      set delays {}
      set slews {}
      foreach load $loads {
        set key [list $load $pin $edge $side]
        if {![dict exists $loaded $key]} {
          error "views: no clock to output timing of $pin $edge $side at $load fF"
        }
        lassign [dict get $loaded $key] arrival slew
        lappend delays $arrival
        lappend slews $slew
      }
      set rows {}
      foreach clock_slew $clock_slews {
        set key [list $clock_slew $pin $edge $side]
        set first [list [lindex $clock_slews 0] $pin $edge $side]
        if {![dict exists $shifted $key]} {
          error "views: no clock to output timing of $pin $edge $side at $clock_slew ps clock slew"
        }
        set shift [expr {[lindex [dict get $shifted $key] 0] - [lindex [dict get $shifted $first] 0]}]
        lappend rows [lmap delay $delays {expr {$delay + $shift}}]
      }
      lappend lines {*}[table_lines "$indent  " "cell_${edge}(clock_$template)" $clock_slews $loads $rows]
      lappend lines {*}[table_lines "$indent  " "${edge}_transition($template)" $loads "" [list $slews]]
    }
    lappend lines "$indent\}"
  }
  return $lines
}

proc load_axes {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set axes [dict create]
  foreach {- name axis} [regexp -all -inline \
      {lu_table_template\((\w+)\) \{\s*variable_1 : total_output_net_capacitance;\s*index_1\("([^"]+)"\);} $text] {
    dict set axes $name [split [string map {" " ""} $axis] ,]
  }
  if {[dict size $axes] == 0} {
    error "views: no load template in $file"
  }
  return $axes
}

proc write_slew_tables {file data_slews clock_slews checks shifted loaded} {
  set axes [load_axes $file]
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  set pin ""
  set direction ""
  set group {}
  set depth 0
  set checks_written 0
  set arcs_written 0
  set result {}
  foreach line $lines {
    if {[llength $group] == 0 && [regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set direction ""
    } elseif {[llength $group] == 0 && [regexp {^\s*direction : (\w+);} $line -> direction]} {
    } elseif {[llength $group] == 0 && $direction eq "output"
              && [regexp {^(\s*capacitance : )[0-9.]+;$} $line -> head]} {
      set line "${head}0.0000;"
    } elseif {[llength $group] == 0 && [regexp {^(\s*)cell \(} $line -> indent]} {
      lappend result "${indent}lu_table_template(check_slews) \{" \
        "$indent  variable_1 : constrained_pin_transition;" \
        "$indent  variable_2 : related_pin_transition;" \
        "$indent  index_1(\"[table_list $data_slews]\");" \
        "$indent  index_2(\"[table_list $clock_slews]\");" \
        "$indent\}" ""
      dict for {template axis} $axes {
        lappend result "${indent}lu_table_template(clock_$template) \{" \
          "$indent  variable_1 : input_net_transition;" \
          "$indent  variable_2 : total_output_net_capacitance;" \
          "$indent  index_1(\"[table_list $clock_slews]\");" \
          "$indent  index_2(\"[table_list $axis]\");" \
          "$indent\}" ""
      }
    }
    if {[llength $group] == 0 && ![regexp {^\s*timing\(\) \{$} $line]} {
      lappend result $line
      continue
    }

    # TIMING GROUP
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth > 0} {
      continue
    }
    set text [join $group \n]
    set indent [string range [lindex $group 0] 0 [expr {[string first timing [lindex $group 0]] - 1}]]
    set group {}
    if {![regexp {timing_type : (\w+);} $text -> type]} {
      error "views: a timing group of $pin has no type in $file"
    }
    set related ""
    regexp {related_pin : "([^"]+)";} $text -> related
    if {$type in {min_clock_tree_path max_clock_tree_path}} {
      lappend result {*}[split $text \n]
    } elseif {$related eq "clk" && $type in {setup_rising hold_rising}} {
      if {[regexp {_constraint\((\w+)\)} $text -> template] && $template ne "scalar"} {
        error "views: the $type check of $pin is already a table ($template) in $file"
      }
      lappend result {*}[check_group $indent $pin $type $data_slews $clock_slews $checks]
      incr checks_written
    } elseif {$related eq "clk" && $type eq "rising_edge"} {
      if {![regexp {cell_rise\((\w+)\)} $text -> template] || ![dict exists $axes $template]} {
        error "views: the clock to output arc of $pin has no load table in $file"
      }
      lappend result {*}[arc_groups $indent $pin $template [dict get $axes $template] $clock_slews $shifted $loaded]
      incr arcs_written
    } else {
      error "views: unexpected $type arc from '$related' to $pin in $file"
    }
  }
  set handle [open $file w]
  puts -nonewline $handle [join $result \n]
  close $handle
  puts "views: $checks_written checks and $arcs_written clock to output arcs written as tables over\
    [llength $data_slews] data and [llength $clock_slews] clock slews"
}

# TIMING VIEW
# write_timing_model counts the clock port's driving cell into every arc, so
# the view is written from the SDC without it.
read_corner_views [list $corner]
read_db $out/6_final.odb
set ::clock_tree_built 1
set ::env(SDC_NO_CLOCK_DRIVER) 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $out/6_final.spef
report_checks -path_delay min_max -format end -digits 1
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

# CHARACTERISATION
# The grid spans the slews of the routed top, up to 350 ps of data and 160 ps
# of clock, so that no instance reads outside it. The first clock slew is the
# written view's own, an undriven clock port. set_input_transition does not
# replace a driving cell in OpenSTA, so the SDC's cells on the data inputs
# are cleared first.
set data_slews {5 40 90 160 250 350}
set clock_slews {0 40 80 120 160}
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {VDD VSS}} {
    lappend data_inputs $port
    sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall all
  }
}
set_clock_uncertainty 0 [all_clocks]
set checks [dict create]
foreach clock_slew $clock_slews {
  set_input_transition $clock_slew [get_ports clk]
  foreach data_slew $data_slews {
    set_input_transition $data_slew $data_inputs
    dict set checks [list $clock_slew $data_slew] [slack_checks $data_inputs]
  }
}
compare_checks [derated_checks] [dict get $checks [list [lindex $clock_slews end] [lindex $data_slews end]]]

# CLOCK TO OUTPUT
# OpenSTA drops the parasitics of an output's net when its load changes
# after timing, so the SPEF is read again at each load.
unset_timing_derate
set shifted [dict create]
foreach clock_slew $clock_slews {
  set_input_transition $clock_slew [get_ports clk]
  dict for {key value} [output_timing] {
    dict set shifted [list $clock_slew {*}$key] $value
  }
}
set_input_transition [lindex $clock_slews 0] [get_ports clk]
set loaded [dict create]
set view $views/${design}_$corner.lib
foreach load [lsort -real -unique [concat {*}[dict values [load_axes $view]]]] {
  set_load $load [all_outputs]
  read_spef $out/6_final.spef
  dict for {key value} [output_timing] {
    dict set loaded [list $load {*}$key] $value
  }
}

set spread {0.0 none}
dict for {key value} $shifted {
  lassign $key clock_slew pin edge side
  set gap [expr {[lindex [dict get $shifted [list $clock_slew $pin $edge max]] 0] - [lindex $value 0]}]
  if {$side eq "min" && $gap > [lindex $spread 0]} {
    set spread [list $gap $pin]
  }
}
puts [format "views: clock to output, latest less earliest arrival up to %.2f ps (%s)" {*}$spread]
write_slew_tables $view $data_slews $clock_slews $checks $shifted $loaded
finish_stage views_$corner
