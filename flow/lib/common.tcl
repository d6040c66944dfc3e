source flow/lib/kit.tcl
source flow/$::env(BLOCK)/setup.tcl
set out $::env(OUT)
set stage_start [clock seconds]
set_thread_count $::env(THREADS)

proc read_views {} {
  # the kit's libraries time some output pins against outputs
  suppress_message STA 1212
  foreach lib [concat [corner_libs SS $::vt_tags] [list $::sram_lib] $::macro_libs] {
    read_liberty $lib
  }
  set ::lefs [list $::tech_lef]
  foreach tag $::vt_tags {
    lappend ::lefs [cell_lef $tag]
  }
  lappend ::lefs $::sram_lef {*}$::macro_lefs
  foreach lef $::lefs {
    read_lef $lef
  }
}

# The layout picture is drawn from a DEF with the LEFs listed beside it.
proc write_layout {name} {
  write_def $::out/$name.def
  set handle [open $::out/$name.lefs w]
  puts $handle [join $::lefs \n]
  close $handle
}

proc set_parasitics {} {
  source $::kit_dir/setRC.tcl
  source flow/$::env(BLOCK)/clock.tcl
}

proc finish_stage {name} {
  set seconds [expr {[clock seconds] - $::stage_start}]
  puts "STAGE $name done in $seconds s"
  set handle [open $::out/reports/${name}_time.txt w]
  puts $handle $seconds
  close $handle
}

# CHECKS
# Each check stops the stage with an error, so make fails on it.

proc capture_quiet {script} {
  set file [file tempfile path]
  close $file
  utl::redirectFileBegin $path
  set failed [catch {uplevel 1 $script} message]
  utl::redirectFileEnd
  set handle [open $path]
  set text [read $handle]
  close $handle
  file delete $path
  if {$failed} {
    error $message
  }
  return $text
}

proc capture {script} {
  set text [uplevel 1 [list capture_quiet $script]]
  puts -nonewline $text
  return $text
}

proc read_constraints {sdc} {
  if {![file readable $sdc]} {
    error "CHECK sdc: cannot read $sdc"
  }
  set text [capture [list read_sdc $sdc]]
  set warnings [regexp -all -inline -line {^\[(WARNING|ERROR) STA-[0-9]+\].*$} $text]
  if {[llength $warnings] > 0} {
    error "CHECK sdc: $sdc reads with messages (a name that matches nothing?):\n[join $warnings \n]"
  }
  puts "CHECK sdc: $sdc read clean"
}

proc registers {cells} {
  set found {}
  foreach cell $cells {
    if {[llength [get_pins -of_objects $cell -filter "is_register_clock == 1"]] > 0} {
      lappend found $cell
    }
  }
  return $found
}

# check_setup does not see a port that lost its delay, since such a port is
# no endpoint at all. Ports are therefore checked one by one: a port that
# reaches a register but has no constrained path fails.
proc check_constrained {} {
  set text [capture {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}]
  set waived 0
  set problems {}
  foreach line [split $text \n] {
    if {[string trim $line] eq "" || [string match "Warning: There *" $line]} {
      continue
    }
    if {[lsearch -exact $::constraint_waivers [string trim $line]] >= 0} {
      incr waived
    } else {
      lappend problems [string trim $line]
    }
  }
  if {[llength $problems] > 0} {
    error "CHECK constrained: check_setup reports [llength $problems] items, first: [lrange $problems 0 9]"
  }
  set loose {}
  foreach port [all_outputs] {
    set name [get_full_name $port]
    if {[lsearch -exact $::constraint_waivers $name] >= 0} {
      continue
    }
    if {[string match "*No paths found*" [capture_quiet {report_checks -to $port -format end}]]
        && [llength [registers [get_fanin -to $port -startpoints_only -only_cells -flat]]] > 0} {
      lappend loose $name
    }
  }
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    if {[lsearch -exact $::constraint_waivers $name] >= 0} {
      continue
    }
    if {[string match "*No paths found*" [capture_quiet {report_checks -from $port -format end}]]
        && [llength [registers [get_fanout -from $port -endpoints_only -only_cells -flat]]] > 0} {
      lappend loose $name
    }
  }
  if {[llength $loose] > 0} {
    error "CHECK constrained: [llength $loose] ports without a constrained path: [lrange $loose 0 9]"
  }
  puts "CHECK constrained: check_setup clean, every port constrained, $waived items waived"
}

proc check_macros {allowed_orients} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  set problems {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend problems "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni $allowed_orients} {
      lappend problems "$name has orientation [$inst getOrient]"
    }
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      lappend problems "$name lies outside the core"
    }
    if {$x0 % $grid || $y0 % $grid} {
      lappend problems "$name is off the manufacturing grid"
    }
    foreach {other ox0 oy0 ox1 oy1} $boxes {
      if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
        lappend problems "$name overlaps $other"
      }
    }
    lappend boxes $name $x0 $y0 $x1 $y1
  }
  if {[llength $boxes] == 0} {
    lappend problems "no macro found"
  }
  if {[llength $problems] > 0} {
    error "CHECK macros: [join $problems {; }]"
  }
  puts "CHECK macros: [expr {[llength $boxes] / 5}] placed legally"
}

proc check_supplies {} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    error "CHECK supplies: [llength $open] supply pins unconnected, first: [lrange $open 0 9]"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      error "CHECK supplies: check_power_grid on $net failed: $message"
    }
  }
  puts "CHECK supplies: every supply pin connected, grid connected"
}

proc instance_area {kind} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set is_macro [$master isBlock]
    if {($kind eq "macro") == $is_macro} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  return $area
}

proc report_utilization {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set std [instance_area std]
  set macro [instance_area macro]
  set handle [open $file w]
  puts $handle [format "die           %.3f x %.3f um" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
  puts $handle [format "core          %.3f x %.3f um at (%.3f %.3f)" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}]]
  puts $handle [format "core area     %.1f um2" $core_area]
  puts $handle [format "cells, taps   %.1f um2" $std]
  puts $handle [format "macros        %.1f um2" $macro]
  puts $handle [format "utilization   %.1f %%" [expr {100.0 * ($std + $macro) / $core_area}]]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      puts $handle [format "macro %-40s %-4s %8.3f %8.3f" [$inst getName] [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    }
  }
  close $handle
  set handle [open $file]
  puts [read $handle]
  close $handle
}

proc timed {args} {
  set start [clock milliseconds]
  uplevel 1 $args
  puts [format "TIME %s: %.1f s" [lindex $args 0] [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# Repair puts buffers where a net needs them, also over macros and in the
# spine, where no row exists. From there the legalizer's own search sent them
# hundreds of microns away, so they are first moved to the nearest row.
proc move_cells_into_rows {} {
  set block [ord::get_db_block]
  set segments {}
  set by_y [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set segment [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend segments $segment
    dict lappend by_y [$box yMin] $segment
  }
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst getPlacementStatus] ne "PLACED" || [$master getType] ne "CORE"} {
      continue
    }
    lassign [$inst getLocation] x y
    set height [$master getHeight]
    set width [$master getWidth]
    set inside 0
    foreach row_y [list $y [expr {$y - $y % $height}]] {
      if {[dict exists $by_y $row_y]} {
        foreach segment [dict get $by_y $row_y] {
          if {$x >= [lindex $segment 0] && $x + $width <= [lindex $segment 2]} {
            set inside 1
          }
        }
      }
    }
    if {$inside} {
      continue
    }
    set best {}
    set best_distance -1
    foreach segment $segments {
      lassign $segment x0 y0 x1 y1
      set px [expr {min(max($x, $x0), $x1 - $width)}]
      set py $y0
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best_distance $distance
        set best [list $px $py]
      }
    }
    $inst setLocation {*}$best
    incr moved
  }
  puts "moved $moved cells into rows"
  return $moved
}
