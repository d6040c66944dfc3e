source flow/lib/common.tcl
source flow/lib/backend.tcl

set corner $::env(CORNER)
set views $::env(VIEWS)

# ABSTRACT
if {$corner eq "LEF"} {
  read_views
  read_db $out/6_final.odb
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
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
