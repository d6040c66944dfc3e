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
finish_stage views_$corner
