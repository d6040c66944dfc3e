proc vt_mix {} {
  set counts [dict create L 0 SL 0 R 0]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> tag]} {
      dict incr counts $tag
      incr total
    }
  }
  return [list $total $counts]
}

proc report_placed_timing {file} {
  set handle [open $file w]
  set wns [worst_slack -max]
  set tns [total_negative_slack -max]
  set hold [worst_slack -min]
  lassign [vt_mix] cells counts
  puts $handle "# Placed timing at SS, ideal clocks, placement parasitics"
  puts $handle [format "setup_wns_ps  %.1f" $wns]
  puts $handle [format "setup_tns_ps  %.1f" $tns]
  puts $handle [format "hold_wns_ps   %.1f" $hold]
  puts $handle [format "violating     %d of %d endpoints" [sta::endpoint_violation_count max] [sta::endpoint_count]]
  set drv [capture_quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1}]
  puts $handle [format "drv_violators %d" [regexp -all -line {VIOLATED} $drv]]
  puts $handle "cells         $cells"
  dict for {tag count} $counts {
    puts $handle [format "vt_%-4s       %d (%.1f %%)" $tag $count [expr {100.0 * $count / max($cells, 1)}]]
  }
  close $handle
  report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end -digits 1 >> $file
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -unique_paths_to_endpoint \
    -fields {slew capacitance fanout} -digits 1 >> $file
  report_checks -path_delay min -group_path_count 5 -format end -digits 1 >> $file
  set handle [open $file a]
  puts $handle $drv
  close $handle
  set handle [open $file]
  puts [read $handle]
  close $handle
}
