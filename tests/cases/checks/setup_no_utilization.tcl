set design ldpc_processor
set hard_blocks {}
set aspect_ratio 2.0
set macro_orients {R0 MY}

proc routing_settings {} {
  set_routing_layers -signal M2-M6 -clock M4-M6
}
