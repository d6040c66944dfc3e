set design ldpc_decoder
set period_ps 889
set hard_blocks {ldpc_processor}
# The make flow names the partition's views, else the placed abstract serves.
set proc_views build/ldpc_processor
if {[info exists ::env(PROC_VIEWS)]} {
  set proc_views $::env(PROC_VIEWS)
}
set macro_libs [list $proc_views/ldpc_processor_SS.lib]
set macro_lefs [list $proc_views/ldpc_processor.lef]
set macro_orients {R0 R180}

# SYNTHESIS
# ABC's own script, whose mapper recovers area, maps the top logic. The ORFS
# area script maps for delay and leaves an inverter behind most flop outputs,
# which left the top about 10,000 cells above the size check's bound.
set abc_script ""

# FLOORPLAN
set column_utilization 0.55
# The hops of both rows fill the spine's tracks, so it takes the most whole
# rows (44) that the specification's channel limit of 12 um allows.
set spine_height 11.88
set column_gap 10.8

# PLACEMENT
set place_density 0.60
# Repeaters cannot stand over the partitions, and one placed there for a long
# net is legalized hundreds of microns away. No top net is longer than the
# partition pitch, so long-wire repair is left out.
# The routed top read up to 1.44 times the slew that placement had estimated
# on the entry's select nets, which run on M2 and M3 in the crowded column,
# so slew is repaired with 35% in hand and load with a fifth.
set repair_design_args {-max_wire_length 1000 -slew_margin 35 -cap_margin 20}
set repair_setup 1
set repair_tns_percent 100
set repair_passes 20

# ROUTING
# Signals use M7 alone over the partitions, which their views enforce. The spine
# carries the hops between neighbours, so its tracks are given nearly whole.
proc routing_settings {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  # Signal wires keep the platform's estimate, as in the processor. With M6
  # and M7 assumed, the routed entry came out 150 ps slower than estimated.
  set_global_routing_layer_adjustment M2-M7 0.25
  set block [ord::get_db_block]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set area [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      expr {$value / double([$block getDbUnitsPerMicron])}
    }]
    foreach layer {M2 M3 M4 M5 M6 M7} {
      set_global_routing_region_adjustment $area -layer $layer -adjustment 0.1
    }
  }
}

# The tree's repair keeps setup margin against the routed parasitics.
set repair_setup_margin 20

# CHECKS
# Until their chains are stitched the partitions leave scan_in unused and tie
# scan_out low, so their views have no arcs there, and the top's ports of
# chains 0 to 7 have no constrained path yet.
set constraint_waivers {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend constraint_waivers scan_in\[$chain\] scan_out\[$chain\]
}
