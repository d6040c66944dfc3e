source scripts/checks_lib.tcl

proc write_report {path lines} {
  file mkdir [file dirname $path]
  set handle [open $path w]
  puts $handle [join $lines \n]
  close $handle
}

run_guarded {
  open_database
  read_settings
  set hard_blocks [setting hard_blocks]
  set figures [measure_area]
  dict with figures {}
  lassign [outline_at $figures $target_utilization] core_50_width core_50_height die_50_width die_50_height
  set is_partition [expr {[llength $hard_blocks] == 0}]

  # REPORT
  set lines {}
  lappend lines [format "design          %s" $design]
  lappend lines [format "database        %s" $db_path]
  lappend lines [format "die             %.3f x %.3f um" $die_width $die_height]
  lappend lines [format "core            %.3f x %.3f um, %.1f um2" $core_width $core_height $core_area]
  lappend lines [format "cells           %.1f um2 (logic %.1f, taps and ties %.1f)" $cells $logic_area $physical_area]
  lappend lines [format "fill and decap  %.1f um2, not counted" $fill_area]
  lappend lines [format "macros          %.1f um2 (%d)" $macro_area $macros]
  lappend lines [format "partitions      %.1f um2 (%d)" $partition_area $partitions]
  lappend lines [format "utilization     %.2f %%" [expr {100 * $utilization}]]
  lappend lines [format "slvt            %d of %d logic cells, %.2f %%" $slvt_cells $logic_cells [expr {100 * $slvt_share}]]
  lappend lines [format "outline at 50%%  core %.3f x %.3f um, die %.3f x %.3f um" \
    $core_50_width $core_50_height $die_50_width $die_50_height]

  lassign [partition_rows] lower upper
  lassign [channels $lower $upper] gaps spine
  if {!$is_partition} {
    if {[llength $spine] == 0} {
      fail channels "the partitions do not form two rows"
    } else {
      lassign $spine x0 y0 x1 y1
      set spine_height [um [expr {$y1 - $y0}]]
      set top_area [expr {$core_area - $partition_area - [um [expr {$x1 - $x0}]] * $spine_height}]
      lappend lines [format "top density     %.2f %% of the core outside partitions and spine" [expr {100 * $cells / $top_area}]]
      lappend lines [format "spine           %.3f um high, %.3f to %.3f um" $spine_height [um $y0] [um $y1]]
      if {$spine_height > $channel_limit} {
        fail channels [format "spine is %.3f um high, above %.1f um" $spine_height $channel_limit]
      }
    }
    foreach {west east gap} $gaps {
      lappend lines [format "gap             %.3f um, %s to %s" [um $gap] $west $east]
      if {[um $gap] > $channel_limit} {
        fail channels [format "gap between %s and %s is %.3f um, above %.1f um" $west $east [um $gap] $channel_limit]
      }
    }
  }
  write_report [expr {[info exists env(REPORT)] ? $env(REPORT) : "build/checks/${design}_utilization.txt"}] $lines
  puts [join $lines \n]

  # LIMITS
  if {$logic_cells == 0} {
    fail slvt "no logic cells found"
  } elseif {$slvt_share > $slvt_limit} {
    fail slvt [format "%.2f %% of logic cells are SLVT, above %.0f %%" [expr {100 * $slvt_share}] [expr {100 * $slvt_limit}]]
  } else {
    pass slvt [format "%.2f %% of logic cells" [expr {100 * $slvt_share}]]
  }
  # The utilization target holds at placement. A routed partition is read for
  # its SLVT share alone (UTILIZATION_JUDGED=0), since repair and the clock
  # tree add cells after placement.
  set judged [expr {![info exists ::env(UTILIZATION_JUDGED)] || $::env(UTILIZATION_JUDGED)}]
  if {$is_partition && !$judged} {
    puts [format "NOTE utilization: %.2f %% not judged on this database" [expr {100 * $utilization}]]
  } elseif {$is_partition} {
    if {abs($utilization - $target_utilization) > $utilization_tolerance} {
      fail utilization [format "%.2f %%, outside %.0f %% +/- %.0f points" [expr {100 * $utilization}] \
        [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]
    } else {
      pass utilization [format "%.2f %%" [expr {100 * $utilization}]]
    }
  } elseif {[llength $spine] > 0} {
    pass channels "[expr {[llength $gaps] / 3}] gaps and the spine measured"
  }
  finish_checks
}
