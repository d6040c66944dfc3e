set view $::env(VIEW)
set corner $::env(CORNER)

# ABSTRACT
# OpenROAD session on the routed top. write_abstract_lef gives the outline and
# the signal pins as built. Its obstructions stop at the bounding box of the
# layers' shapes, which leaves 1.05 um open along the south edge and 1.49 um
# along the east edge on every metal, and cover the signal pins, and its
# supply pins are the whole M9 straps, so both are written again.
if {$corner eq "LEF"} {
  source flow/lib/common.tcl
  source flow/lib/partitions.tcl

  proc read_text {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    return $text
  }

  proc microns {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
  }

  proc rect_line {box} {
    return "        RECT  [join [lmap value $box {microns $value}] { }] ;"
  }

  # Rectangles that cover the outline less the holes, as horizontal slabs
  # merged upwards where they line up.
  proc subtract_boxes {outline holes} {
    lassign $outline x0 y0 x1 y1
    set ys [list $y0 $y1]
    foreach hole $holes {
      lappend ys [expr {max($y0, min($y1, [lindex $hole 1]))}] [expr {max($y0, min($y1, [lindex $hole 3]))}]
    }
    set ys [lsort -integer -unique $ys]
    set open [dict create]
    set boxes {}
    for {set index 0} {$index < [llength $ys] - 1} {incr index} {
      set bottom [lindex $ys $index]
      set top [lindex $ys [expr {$index + 1}]]
      set cuts {}
      foreach hole $holes {
        lassign $hole hx0 hy0 hx1 hy1
        if {$hy0 < $top && $hy1 > $bottom} {
          lappend cuts [list [expr {max($x0, $hx0)}] [expr {min($x1, $hx1)}]]
        }
      }
      set spans {}
      set x $x0
      foreach cut [lsort -integer -index 0 $cuts] {
        lassign $cut cx0 cx1
        if {$cx0 > $x} {
          lappend spans [list $x $cx0]
        }
        set x [expr {max($x, $cx1)}]
      }
      if {$x < $x1} {
        lappend spans [list $x $x1]
      }
      set next [dict create]
      foreach span $spans {
        if {[dict exists $open $span]} {
          dict set next $span [dict get $open $span]
        } else {
          dict set next $span $bottom
        }
      }
      dict for {span start} $open {
        if {![dict exists $next $span]} {
          lappend boxes [list [lindex $span 0] $start [lindex $span 1] $bottom]
        }
      }
      set open $next
    }
    dict for {span start} $open {
      lappend boxes [list [lindex $span 0] $start [lindex $span 1] $y1]
    }
    return $boxes
  }

  read_db $::env(ODB)
  # the self-test damages the database here
  if {[info exists ::env(VIEW_CASE)]} {
    source $::env(VIEW_CASE)
  }
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  if {[$die xMin] != 0 || [$die yMin] != 0} {
    error "CHECK decoder LEF: the die does not start at the origin"
  }

  write_abstract_lef -bloat_occupied_layers $view.abstract
  set lines [split [read_text $view.abstract] \n]

  # SIGNAL PINS
  # Each pin of the abstract must be the database's pin shape, on its layer,
  # and touch the outline. Pins are counted by edge and layer for the log.
  set pins [dict create]
  set name ""
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      PIN {
        set name [lindex $words 1]
        set layer ""
      }
      LAYER {
        set layer [lindex $words 1]
      }
      RECT {
        if {$name ne ""} {
          dict lappend pins $name [list $layer {*}[lmap value [lrange $words 1 4] {expr {round($value * $dbu)}}]]
        }
      }
      END {
        if {[lindex $words 1] eq $name} {
          set name ""
        }
      }
    }
  }
  set edges [dict create]
  set holes [dict create]
  set problems {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[llength $shapes] != 1} {
      lappend problems "$name has [llength $shapes] shapes in the database"
      continue
    }
    if {![dict exists $pins $name] || [dict get $pins $name] ne $shapes} {
      lappend problems "$name differs from the database"
      continue
    }
    lassign [lindex $shapes 0] layer x0 y0 x1 y1
    set edge ""
    foreach {side touches} [list west [expr {$x0 == [$die xMin]}] east [expr {$x1 == [$die xMax]}] \
                             south [expr {$y0 == [$die yMin]}] north [expr {$y1 == [$die yMax]}]] {
      if {$touches} {
        set edge $side
      }
    }
    if {$edge eq ""} {
      lappend problems "$name does not touch the outline"
      continue
    }
    dict incr edges "$edge $layer"
    set spacing [[$tech findLayer $layer] getSpacing]
    dict lappend holes $layer [list [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] \
      [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]
  }
  if {[dict size $pins] != [llength [$block getBTerms]]} {
    lappend problems "the abstract has [dict size $pins] pins, the database [llength [$block getBTerms]] ports"
  }
  if {[llength $problems] > 0} {
    error "CHECK decoder LEF: [llength $problems] pins wrong, first: [join [lrange $problems 0 4] {; }]"
  }
  dict for {key count} $edges {
    puts "decoder LEF: $count signal pins on the $key edge"
  }

  # SUPPLY PINS
  # Each rail's pin is the piece of M9 strap under each of its bumps, where
  # the top's IR sign-off feeds it, as the flow's bump plan places them.
  set straps [dict create VDD [m9_straps VDD] VSS [m9_straps VSS]]
  set points [bump_feed_points $straps]
  check_feed_points $points $straps
  set pads [dict create]
  foreach net {VDD VSS} {
    foreach point [dict get $points $net] {
      lassign $point x y
      foreach strap [dict get $straps $net] {
        lassign $strap x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1} {
          dict lappend pads $net [list $x0 $y0 $x1 $y1 $y]
        }
      }
    }
  }
  set pad_half [expr {round(8 * $dbu)}]
  set supply_shapes [dict create]
  foreach net {VDD VSS} {
    set centres [dict create]
    foreach pad [dict get $pads $net] {
      lassign $pad x0 y0 x1 y1
      dict lappend centres "$x0 $x1" [lindex $pad 4]
    }
    dict for {span values} $centres {
      # five feed points a bump, 4 um apart, so the middle one is its centre
      set values [lsort -integer $values]
      if {[llength $values] % 5 != 0} {
        error "CHECK decoder LEF: $net strap at [microns [lindex $span 0]] has [llength $values] feed points"
      }
      for {set index 2} {$index < [llength $values]} {incr index 5} {
        set centre [lindex $values $index]
        dict lappend supply_shapes $net [list [lindex $span 0] [expr {$centre - $pad_half}] \
          [lindex $span 1] [expr {$centre + $pad_half}]]
      }
    }
    puts "decoder LEF: $net pin has [llength [dict get $supply_shapes $net]] bump pads of 16 um on M9"
  }

  # OBSTRUCTIONS
  # Every metal up to M9 is blocked over the whole outline, except around
  # each signal pin by the layer's spacing and over the bump pads. Pad, the
  # bump layer above M9, stays open, since the bumps land on it.
  foreach net {VDD VSS} {
    dict lappend holes M9 {*}[dict get $supply_shapes $net]
  }
  set obstruction {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || ![regexp {^M[1-9]$} [$layer getName]]} {
      continue
    }
    set name [$layer getName]
    set cut [expr {[dict exists $holes $name] ? [dict get $holes $name] : {}}]
    lappend obstruction "    LAYER $name ;"
    foreach box [subtract_boxes $outline $cut] {
      lappend obstruction [rect_line $box]
    }
  }

  # WRITE
  # The abstract's header and signal pins are kept, the clock ports take
  # USE CLOCK, and its supply pins and obstructions are replaced.
  set result {}
  set skip 0
  set name ""
  set clocks {clk pclk}
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    set first [lindex $words 0]
    if {$first eq "PIN"} {
      set name [lindex $words 1]
      set skip [expr {$name in {VDD VSS}}]
    } elseif {$first eq "OBS"} {
      set skip 1
      set name OBS
    } elseif {$first eq "END" && [lindex $words 1] eq $design} {
      foreach net {VDD VSS} use {POWER GROUND} {
        lappend result "  PIN $net" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT" "      LAYER M9 ;"
        foreach box [dict get $supply_shapes $net] {
          lappend result [rect_line $box]
        }
        lappend result "    END" "  END $net"
      }
      lappend result "  OBS" {*}$obstruction "  END"
      set skip 0
    }
    if {!$skip} {
      if {$first eq "USE" && $name in $clocks} {
        set line "    USE CLOCK ;"
      }
      lappend result $line
    }
    if {$first eq "END" && [lindex $words 1] eq $name} {
      set skip 0
      set name ""
    } elseif {$first eq "END" && $name eq "OBS" && [llength $words] == 1} {
      set skip 0
      set name ""
    }
  }
  set handle [open $view.new w]
  puts -nonewline $handle [join $result \n]
  close $handle
  file delete $view.abstract

  # READ BACK
  # The written macro must have every port of the database, no obstruction
  # over a pin, and on each metal its obstructions and holes must add up to
  # the outline.
  read_lef $view.new
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL" || [$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    error "CHECK decoder LEF: $view.new does not read back with the die's outline"
  }
  if {[llength [$master getMTerms]] != [llength [$block getBTerms]]} {
    error "CHECK decoder LEF: [llength [$master getMTerms]] pins read back, [llength [$block getBTerms]] ports"
  }
  set blocked [dict create]
  foreach box [$master getObstructions] {
    dict lappend blocked [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        foreach other [expr {[dict exists $blocked $layer] ? [dict get $blocked $layer] : {}}] {
          lassign $other x0 y0 x1 y1
          if {$x0 < [$box xMax] && [$box xMin] < $x1 && $y0 < [$box yMax] && [$box yMin] < $y1} {
            error "CHECK decoder LEF: an obstruction on $layer covers pin [$mterm getName]"
          }
        }
      }
    }
  }
  set outline_area [expr {double([$die dx]) * [$die dy]}]
  foreach layer [lsort -dictionary [dict keys $blocked]] {
    set area 0.0
    foreach box [concat [dict get $blocked $layer] [expr {[dict exists $holes $layer] ? [dict get $holes $layer] : {}}]] {
      lassign $box x0 y0 x1 y1
      set area [expr {$area + double(min($x1, [$die xMax]) - max($x0, 0)) * (min($y1, [$die yMax]) - max($y0, 0))}]
    }
    if {$area != $outline_area} {
      error "CHECK decoder LEF: obstructions and holes on $layer cover [expr {$area / $outline_area}] of the outline"
    }
  }
  if {[llength [dict keys $blocked]] != 9} {
    error "CHECK decoder LEF: obstructions on [dict keys $blocked], not on M1 to M9"
  }
  puts "CHECK decoder LEF: read back with [llength [$master getMTerms]] pins, M1 to M9 blocked but for the pins"
  file rename -force $view.new $view
  puts "decoder LEF: $view written in [expr {[clock seconds] - $stage_start}] s"
  exit
}

# TIMING VIEW
# OpenSTA session on the flat routed design, as flat timing reads it, at one
# corner. Any error stops the session with status 2.
set check_name "decoder views"
set flat_library_only 1
source scripts/flat_timing.tcl
set out [setting VIEWS_WORK]
file mkdir $out
set start [clock seconds]

proc read_text {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  return $text
}

proc capture_report {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
  return $text
}

proc elapsed {} {
  return "[expr {[clock seconds] - $::start}] s"
}

# DERATED CHECKS
# write_timing_model ignores the session's derates, so each check is set
# again from the derated timer, as in the processor's views: the data's delay
# from the port to the register, less (hold: plus) the clock's delay to the
# register, plus the library's check. The key holds the related clock, since
# the top has two, and the check's own kind, since the resets end on
# recovery and removal checks.
proc derated_checks {} {
  set_clock_uncertainty 0 [all_clocks]
  set margins [dict create]
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach side {max min} {
        foreach path [find_timing_paths -${edge}_from $port -path_delay $side -scenes $::corner \
            -group_path_count 50 -endpoint_path_count 1] {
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
          set clock_edge [expr {[[$path target_clk_edge] transition] eq "^" ? "rising" : "falling"}]
          set key [list $name [get_name [$path target_clk]] [$path check_role]_$clock_edge $edge]
          if {![dict exists $margins $key] || $margin > [dict get $margins $key]} {
            dict set margins $key $margin
          }
        }
      }
    }
  }
  return $margins
}

# A setup or hold group of the model whose derated checks are recovery or
# removal takes that kind.
proc rewrite_checks {file margins} {
  set lines [split [read_text $file] \n]
  set pin ""
  set related ""
  set type ""
  set edge ""
  set count 0
  set largest 0.0
  set used [dict create]
  set result {}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set type ""
      set related ""
    } elseif {[regexp {related_pin : "([^"]+)";} $line -> related]} {
    } elseif {[regexp {^(\s*timing_type : )(setup|hold)_(rising|falling);} $line -> head kind clock_edge]} {
      set type ${kind}_$clock_edge
      set async [dict get {setup recovery hold removal} $kind]_$clock_edge
      if {[llength [dict keys $margins [list $pin $related $type *]]] == 0
          && [llength [dict keys $margins [list $pin $related $async *]]] > 0} {
        set type $async
        set line "$head$type;"
      }
    } elseif {[regexp {(rise|fall)_constraint\(} $line -> edge]} {
    } elseif {$edge ne "" && [regexp {^(\s*values\(")([-0-9.]+)("\);.*)$} $line -> head old tail]} {
      set key [list $pin $related $type $edge]
      if {![dict exists $margins $key]} {
        error "no derated check for $key in $file"
      }
      set value [dict get $margins $key]
      set line [format "%s%.5f%s" $head $value $tail]
      set largest [expr {max($largest, abs($value - $old))}]
      dict set used $key 1
      incr count
      set edge ""
    }
    lappend result $line
  }
  set unused {}
  foreach key [dict keys $margins] {
    if {![dict exists $used $key]} {
      lappend unused $key
    }
  }
  if {[llength $unused] > 0} {
    error "[llength $unused] derated checks have no group in the model, first: [lrange $unused 0 4]"
  }
  set handle [open $file w]
  puts -nonewline $handle [join $result \n]
  close $handle
  puts [format "decoder views: %d checks set from the derated timer, largest change %.2f ps" $count $largest]
}

# VIEW AGAINST FLAT
# The flat design and the written view are timed in one plain context: the
# SDC's clocks, uncertainty, derates, drivers and loads, with each port group
# budgeted from its clock's edge at the clock port and no exception. The
# difference of each group's worst slack is the view's error.
proc context_groups {} {
  set scan_clk {}
  for {set chain 0} {$chain < 8} {incr chain} {
    lappend scan_clk scan_in\[$chain\] scan_out\[$chain\]
  }
  return [list \
    llr_* clk [get_ports llr_*] \
    pay_* clk [get_ports pay_*] \
    apb_* pclk [get_ports apb_*] \
    {scan_*[7:0]} clk [get_ports $scan_clk] \
    {scan_*[8]} pclk [get_ports {scan_in[8] scan_out[8]}] \
    rst_n clk [get_ports rst_n] \
    presetn pclk [get_ports presetn]]
}

# A port's new delay replaces the SDC's, which counts from a reference pin.
proc context_budgets {} {
  foreach {group clock ports} [context_groups] {
    foreach port $ports {
      set name [get_full_name $port]
      set input [expr {[get_property $port direction] eq "input"}]
      # rst_n reaches synchronizers of both clocks, so both resets launch from both
      if {$name in {rst_n presetn}} {
        foreach launch {clk pclk} {
          set_input_delay -clock $launch -add_delay 0 $port
        }
        continue
      } elseif {$clock eq "clk"} {
        set budget [expr {$input ? 400 : 355}]
      } else {
        set budget 4500
      }
      if {$input} {
        set_input_delay -clock $clock -max $budget $port
        set_input_delay -clock $clock -min 0 $port
      } else {
        set_output_delay -clock $clock -max $budget $port
        set_output_delay -clock $clock -min 0 $port
      }
    }
  }
}

proc worst_slack {side args} {
  set slacks {}
  foreach path [find_timing_paths -path_delay $side -scenes $::corner -group_path_count 1 \
                  -endpoint_path_count 1 {*}$args] {
    lappend slacks [sta::time_sta_ui [$path slack]]
  }
  if {[llength $slacks] == 0} {
    return ""
  }
  return [tcl::mathfunc::min {*}$slacks]
}

# {group {setup hold}}, worst over the group's inputs and outputs
proc context_slacks {} {
  set table [dict create]
  foreach {group clock ports} [context_groups] {
    if {[llength $ports] == 0} {
      error "no ports in group $group"
    }
    set inputs {}
    set outputs {}
    foreach port $ports {
      if {[get_property $port direction] eq "input"} {
        lappend inputs $port
      } else {
        lappend outputs $port
      }
    }
    set row {}
    foreach side {max min} {
      set values {}
      if {[llength $inputs] > 0} {
        lappend values [worst_slack $side -from $inputs]
      }
      if {[llength $outputs] > 0} {
        lappend values [worst_slack $side -to $outputs]
      }
      set values [lsearch -all -inline -not -exact $values ""]
      if {[llength $values] == 0} {
        error "no timed path in group $group ($side)"
      }
      lappend row [tcl::mathfunc::min {*}$values]
    }
    dict set table $group $row
  }
  return $table
}

# The view is read with the kit's cells of the corner for the drivers, under
# a wrapper with the top netlist's port declarations.
if {[info exists ::env(VIEW_CHECK)] && $::env(VIEW_CHECK) eq "1"} {
  run_checked {
    set flat_file $out/context_flat_$corner.txt
    set flat [read_text [readable $flat_file "flat table"]]
    set netlist [read_text [readable [lindex [setting FLAT_NETLISTS] 0] "netlist"]]
    # A lazy match up to endmodule takes hours on the routed netlist in Tcl's
    # regexp engine, so the module's end is found by a plain search.
    if {![regexp -indices {\mmodule\s+ldpc_decoder\s*\(([^)]*)\)\s*;} $netlist whole ports]} {
      error "no module ldpc_decoder in the top netlist"
    }
    set header [string range $netlist {*}$ports]
    set body_end [string first endmodule $netlist [lindex $whole 1]]
    if {$body_end < 0} {
      error "no endmodule after module ldpc_decoder in the top netlist"
    }
    set body [string range $netlist [lindex $whole 1]+1 $body_end-1]
    set declarations [regexp -all -inline -line {^\s*(?:input|output)\s+(?:\[\d+:\d+\]\s+)?\w+\s*;} $body]
    set names [lmap name [split $header ,] {string trim $name}]
    set wrapper $out/context_$corner.v
    set handle [open $wrapper w]
    puts $handle "module ldpc_decoder_context ([join $names {, }]);"
    puts $handle [join [lmap line $declarations {string trim $line}] \n]
    puts $handle "  ldpc_decoder u_decoder ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
    puts $handle "endmodule"
    close $handle

    suppress_msg 1212
    set libraries [concat [corner_libraries $corner] [list $view]]
    foreach lib $libraries {
      quiet "read_liberty $lib" {read_liberty $lib} Error
    }
    quiet "read_verilog $wrapper" {read_verilog $wrapper}
    quiet "link_design" {link_design -no_black_boxes ldpc_decoder_context}
    define_scene $corner -liberty $libraries

    create_clock -name clk -period 889 [get_ports clk]
    create_clock -name pclk -period 10000 [get_ports pclk]
    set_clock_uncertainty -setup 25 [all_clocks]
    set_clock_uncertainty -hold 8 [all_clocks]
    set_timing_derate -early -cell_delay 0.95
    set_timing_derate -late -cell_delay 1.05
    set_timing_derate -early -net_delay 0.95
    set_timing_derate -late -net_delay 1.05
    set_case_analysis 0 [get_ports scan_en]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
    set_load 5 [all_outputs]
    set_propagated_clock [all_clocks]
    context_budgets
    set table [context_slacks]

    set lines [list "# View against flat timing of ldpc_decoder at $corner, worst slack in ps" \
      [format "%-14s %10s %10s %10s %10s %10s %10s" group "flat setup" "view setup" difference \
        "flat hold" "view hold" difference]]
    dict for {group row} $table {
      if {![dict exists $flat $group]} {
        error "$flat_file has no group $group"
      }
      set cells {}
      foreach flat_value [dict get $flat $group] view_value $row {
        lappend cells [format %10.1f $flat_value] [format %10.1f $view_value] \
          [format %10.1f [expr {$view_value - $flat_value}]]
      }
      lappend lines [format "%-14s %s" $group [join $cells " "]]
    }
    set handle [open $out/view_vs_flat_$corner.txt w]
    puts $handle [join $lines \n]
    close $handle
    puts [join $lines \n]
    puts "decoder views: view against flat at $corner in $out/view_vs_flat_$corner.txt"
  }
  exit 0
}

run_checked {
  set ::env(SDC_NO_CLOCK_DRIVER) 1
  sta::set_thread_count [setting THREADS 4]
  read_flat_design [list $corner]
  read_mode_constraints func [setting FLAT_SDC]
  puts "decoder views: design read at $corner in [elapsed]"

  # RESETS
  # The SDC bounds rst_n and presetn by a maximum delay and leaves removal
  # unchecked, since each reaches only its reset synchronizers. The view
  # gives the synchronizers' recovery and removal checks instead, so the
  # exceptions from the two ports are taken off.
  set resets [get_ports {rst_n presetn}]
  unset_path_exceptions -from $resets
  foreach port $resets {
    set ends {}
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      lappend ends "[get_property $pin lib_pin_name] of [get_property [$pin instance] ref_name]"
    }
    puts "decoder views: [get_full_name $port] reaches [join [lsort -unique $ends] {, }]"
  }

  # MODEL
  report_checks -path_delay min_max -scenes $corner -format end -digits 1
  write_timing_model -scene $corner -library_name ldpc_decoder_$corner -cell_name ldpc_decoder $view.new
  puts "decoder views: model written in [elapsed]"
  # The resets have no input delay in the SDC, so each gets one from both
  # clocks, for the derated timer to time its checks in both domains.
  foreach clock {clk pclk} {
    set_input_delay 0 -clock $clock -add_delay $resets
  }
  rewrite_checks $view.new [derated_checks]
  puts "decoder views: checks set in [elapsed]"

  # PORT LIMITS
  # Every port takes the specification's slew limit, which sign-off judges at
  # every pin of both levels. An output's load limit is its driver's limit
  # less the load inside the block, read with the SDC's 5 fF taken off.
  set slew_limit 320.0
  set_load 0 [all_outputs]
  set load_limits [dict create]
  set constants {}
  foreach port [all_outputs] {
    set name [get_full_name $port]
    # a tie cell's output has no load limit and no arc
    if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
      lappend constants $name
      continue
    }
    set net [get_nets -quiet $name]
    if {$net eq ""} {
      error "no net named after the output $name"
    }
    set text [capture_report {report_check_types -max_capacitance -verbose -scenes $corner -net $net}]
    if {![regexp {max capacitance\s+([-0-9.]+)\s+capacitance\s+([-0-9.]+)} $text -> limit load]} {
      error "no capacitance check on the net of $name"
    }
    dict set load_limits $name [expr {$limit - $load}]
  }
  puts "decoder views: [llength $constants] outputs held constant by tie cells: [join $constants {, }]"

  # AREA AND LEAKAGE
  # The area is the outline's, from the LEF, and the leakage that of every
  # cell of both levels at this corner. The register files' view has none.
  if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} [read_text [setting VIEW_LEF]] -> width height]} {
    error "no SIZE in [setting VIEW_LEF]"
  }
  set area [expr {$width * $height}]
  set text [capture_report {report_power -scene $corner -digits 6}]
  if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total]} {
    error "cannot read the leakage from report_power"
  }
  set leakage [expr {$leakage * 1e12}]

  # PORT ATTRIBUTES
  set lines [split [read_text $view.new] \n]
  if {[lsearch -regexp $lines {leakage_power_unit\s*:\s*1pW;}] < 0} {
    error "the model's leakage unit is not 1pW"
  }
  set result {}
  set pin ""
  foreach line $lines {
    if {[regexp {^(\s*)area : } $line -> indent]} {
      lappend result [format "%sarea : %.3f;" $indent $area] [format "%scell_leakage_power : %.1f;" $indent $leakage]
      continue
    }
    lappend result $line
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      continue
    }
    if {$pin ne "" && [regexp {^(\s*)direction : (input|output);} $line -> indent direction]} {
      lappend result [format "%smax_transition : %.1f;" $indent $slew_limit]
      if {$direction eq "output" && [dict exists $load_limits $pin]} {
        lappend result [format "%smax_capacitance : %.3f;" $indent [dict get $load_limits $pin]]
      }
    }
    set pin ""
  }

  set handle [open $view.new w]
  puts -nonewline $handle [join $result \n]
  close $handle
  puts [format "decoder views: model completed in %s, area %.1f um2, leakage %.1f uW" [elapsed] $area \
    [expr {$leakage / 1e6}]]

  # CONTEXT
  # The exceptions between the clocks are taken off as well, since the view
  # has no path between them, and the uncertainty that the derated checks
  # cleared is set again.
  set_clock_uncertainty -setup 25 [all_clocks]
  set_clock_uncertainty -hold 8 [all_clocks]
  foreach {from to} {pclk clk clk pclk} {
    unset_path_exceptions -from [get_clocks $from] -to [get_clocks $to]
    unset_path_exceptions -hold -from [get_clocks $from] -to [get_clocks $to]
  }
  set_load 5 [all_outputs]
  context_budgets
  set handle [open $out/context_flat_$corner.txt w]
  dict for {group row} [context_slacks] {
    puts $handle [list $group $row]
  }
  close $handle
  file rename -force $view.new $view
  puts "decoder views: flat context timed, $view written in [elapsed]"
}
