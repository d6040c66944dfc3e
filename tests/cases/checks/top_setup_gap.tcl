set design ldpc_decoder
set hard_blocks {ldpc_processor}
set macro_orients {R0 R180}
set spine_height 10.8
set column_gap 14.0

proc routing_settings {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
}
