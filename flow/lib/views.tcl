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

proc rewrite_checks {file margins} {
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  set pin ""
  set type ""
  set edge ""
  set count 0
  set largest 0.0
  set result {}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set type ""
    } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
    } elseif {[regexp {(rise|fall)_constraint\(} $line -> edge]} {
    } elseif {$edge ne "" && [regexp {^(\s*values\(")([-0-9.]+)("\);.*)$} $line -> head old tail]} {
      set key [list $pin $type $edge]
      if {![dict exists $margins $key]} {
        error "views: no derated check for $key in $file"
      }
      set value [dict get $margins $key]
      set line [format "%s%.5f%s" $head $value $tail]
      set largest [expr {max($largest, abs($value - $old))}]
      incr count
      set edge ""
    }
    lappend result $line
  }
  set handle [open $file w]
  puts -nonewline $handle [join $result \n]
  close $handle
  puts [format "views: %d checks set from the derated timer, largest change %.2f ps" $count $largest]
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
rewrite_checks $views/${design}_$corner.lib [derated_checks]
finish_stage views_$corner
