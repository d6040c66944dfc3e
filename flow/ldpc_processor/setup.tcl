set design ldpc_processor
set period_ps 889
set hard_blocks {}
set macro_libs {}
set macro_lefs {}
set utilization 0.50
set aspect_ratio 2.0

# banks west to east, in facing pairs
set macro_orients {R0 MY}
set bank_order {ch_a ch_b e_a0 e_b0 e_a1 e_b1 e_a2 e_b2}
set bank_patterns {
  ch_a {g_bank\[0\]} ch_b {g_bank\[1\]}
  e_a0 {g_bank\[2\]} e_a1 {g_bank\[3\]} e_a2 {g_bank\[4\]}
  e_b0 {g_bank\[5\]} e_b1 {g_bank\[6\]} e_b2 {g_bank\[7\]}
}

# PLACEMENT
set place_density 0.60
set repair_design_args {}
set repair_setup 1
set repair_tns_percent 20
set repair_passes 5

# ROUTING
proc routing_settings {} {
  set_routing_layers -signal M2-M6 -clock M4-M6
  set_global_routing_layer_adjustment M2-M6 0.25
}

# CHECKS
set constraint_waivers {}
