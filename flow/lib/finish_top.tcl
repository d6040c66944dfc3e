source flow/lib/common.tcl
source flow/lib/backend.tcl
source flow/lib/partitions.tcl

read_top_views {SS FF}
read_db $out/5_3_eco.odb
check_partition_lef
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_parasitics
set block [ord::get_db_block]

# FILL
# Plain filler only, as in the processor.
set fillers {}
foreach tag $vt_tags {
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
timed filler_placement $fillers
check_placement
global_connect
check_supplies

# FINAL DATABASE
set physical {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    lappend physical $master
  }
}
write_db $out/6_final.odb
write_layout 6_final
write_verilog -remove_cells [lsort -unique $physical] $out/6_final.v

# EXTRACTION
define_process_corner -ext_model_index 0 X
timed extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out/6_final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $out/6_final.spef
}

# REPORTS
report_stage_timing $out/reports/final_timing.txt "Routed timing, SS and FF, extracted parasitics"
report_clock_figures $out/reports/final_clocks.txt "Routed clocks, extracted parasitics"
report_utilization $out/reports/final_area.txt
set handle [open $out/reports/final_wire_length.txt w]
puts $handle [capture {report_wire_length -summary -detailed_route}]
close $handle

check_wire_layers $out/reports/final_wire_length.txt

set handle [open $out/reports/final_summary.txt w]
puts $handle "# Routed top, extracted parasitics, partition views from $proc_views"
foreach corner {SS FF} {
  foreach side {max min} {
    set path [lindex [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack] 0]
    puts $handle [format "%-6s %s slack  %.1f ps" [dict get {max setup min hold} $side] $corner [get_property $path slack]]
  }
}
puts $handle [format "setup TNS    %.1f ps" [total_negative_slack -max]]
puts $handle [format "hold TNS     %.1f ps" [total_negative_slack -min]]
set source [open $out/reports/eco_drc.rpt]
puts $handle "router violations  [regexp -all -line {^violation type} [read $source]]"
close $source
foreach file {final_area.txt final_wire_length.txt} {
  set source [open $out/reports/$file]
  puts -nonewline $handle [read $source]
  close $source
}
close $handle
set handle [open $out/reports/final_summary.txt]
puts [read $handle]
close $handle

finish_stage final
