source flow/lib/common.tcl
source flow/lib/backend.tcl
source flow/lib/partitions.tcl
source flow/lib/eco_figures.tcl

read_top_views {SS FF}
read_db $::env(ECO_ODB)
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_parasitics

# EXTRACTION
# extract_parasitics rewrites the routed wires without the router's patches,
# so it runs in a session of its own that never writes the database. The ECO
# rounds read the SPEF that it leaves.
define_process_corner -ext_model_index 0 X
timed extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $::env(ECO_SPEF)
foreach corner {SS FF} {
  read_spef -corner $corner $::env(ECO_SPEF)
}

# FIGURES
report_stage_timing $::env(ECO_REPORT) $::env(ECO_TITLE)
set handle [open $::env(ECO_FIGURES) w]
puts $handle [eco_figures [marker_count $::env(ECO_DRC)]]
close $handle

# SUMMARY
if {[info exists ::env(ECO_SUMMARY)]} {
  set columns {}
  set titles {}
  foreach round $::env(ECO_ROUNDS) {
    set handle [open $out/reports/eco_figures_$round.txt]
    lappend columns [read -nonewline $handle]
    close $handle
    lappend titles "before $round"
  }
  set handle [open $::env(ECO_FIGURES)]
  lappend columns [read -nonewline $handle]
  close $handle
  lappend titles after
  set handle [open $::env(ECO_SUMMARY) w]
  puts $handle [format "%-26s[string repeat { %10s} [llength $titles]]" figure {*}$titles]
  foreach label $eco_figure_labels index [lsearch -all $eco_figure_labels *] {
    puts $handle [format "%-26s[string repeat { %10s} [llength $titles]]" $label \
      {*}[lmap column $columns {lindex $column $index}]]
  }
  foreach round $::env(ECO_ROUNDS) {
    puts $handle "\nround $round"
    set input [open $out/reports/eco_round_$round.txt]
    puts -nonewline $handle [read $input]
    close $input
  }
  close $handle
}
