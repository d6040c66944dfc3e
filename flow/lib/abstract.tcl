source flow/lib/common.tcl

read_views
read_db $out/3_place.odb

# write_timing_model adds the clock port's driving cell to every arc, so the
# views are written without it.
set ::env(SDC_NO_CLOCK_DRIVER) 1
read_constraints $::env(SDC)
set_parasitics
estimate_parasitics -placement

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_SS -cell_name $design $out/${design}_SS.lib
write_abstract_lef -bloat_occupied_layers $out/$design.lef
finish_stage abstract
