set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_parasitics
set block [ord::get_db_block]

report_utilization $out/reports/final_area.txt

# FILL
# Plain filler only: decap cells placed after routing can break spacing to
# the wires.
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
# The SPEF carries no date, so that a rebuild writes the same bytes.
exec sed -i {1,10s/^\*DATE .*/*DATE ""/} $out/6_final.spef
if {[catch {exec grep -m 1 -c {^\*DATE ""$} $out/6_final.spef}]} {
  error "CHECK spef: $out/6_final.spef has no *DATE line in its header"
}
foreach corner {SS FF} {
  read_spef -corner $corner $out/6_final.spef
}

# REPORTS
report_stage_timing $out/reports/final_timing.txt "Routed timing, SS and FF, extracted parasitics"
set wire_length [capture {report_wire_length -summary -detailed_route}]
if {![regexp -line {^M[0-9]+\s+[0-9.]+um} $wire_length]} {
  error "CHECK wire length: the final report has no layer"
}
set handle [open $out/reports/final_wire_length.txt w]
puts $handle $wire_length
close $handle

# SUMMARY
# find_timing_paths gives the worst path of each group in group order, so the
# paths are sorted to put the worst of all groups first.
set handle [open $out/reports/final_summary.txt w]
puts $handle "# $summary_title"
foreach corner {SS FF} {
  foreach side {max min} {
    set path [lindex [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack] 0]
    puts $handle [format "%-6s %s slack  %.1f ps" [dict get {max setup min hold} $side] $corner [get_property $path slack]]
  }
}
puts $handle [format "setup TNS    %.1f ps" [total_negative_slack -max]]
puts $handle [format "hold TNS     %.1f ps" [total_negative_slack -min]]
set checks [capture {report_check_types -max_slew -max_capacitance -max_fanout -violators}]
puts $handle "slew, capacitance and fanout violations  [regexp -all -line {VIOLATED} $checks]"
set source [open $router_report]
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
