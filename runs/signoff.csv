name,figure,value
ldpc_decoder,bench_lanes,16
ldpc_decoder,bench_payload_bits_per_cycle,8
ldpc_decoder,cell_area_um2,7082.93
ldpc_decoder,core_area_um2,191846
ldpc_decoder,die_area_um2,194247
ldpc_decoder,excepted_endpoints,508
ldpc_decoder,exceptions,14
ldpc_decoder,hold_slack_ns,0.010285
ldpc_decoder,lane_gbps,0.56243
ldpc_decoder,max_delays_ns,0.889
ldpc_decoder,payload_gbps,8.99888
ldpc_decoder,period_ns,0.889
ldpc_decoder,power_mw,309.564
ldpc_decoder,setup_slack_ns,0.063698
ldpc_decoder,synth_cells,30154
ldpc_decoder,timed_endpoints,46418
ldpc_decoder,wire_length_um,567286
ldpc_processor,bench_lanes,16
ldpc_processor,bench_payload_bits_per_cycle,8
ldpc_processor,cell_area_um2,8185.18
ldpc_processor,core_area_um2,19648.4
ldpc_processor,die_area_um2,20295.4
ldpc_processor,excepted_endpoints,0
ldpc_processor,exceptions,1
ldpc_processor,hold_slack_ns,0.009306
ldpc_processor,period_ns,0.889
ldpc_processor,power_mw,36.6494
ldpc_processor,setup_slack_ns,0.007967
ldpc_processor,synth_cells,53432
ldpc_processor,timed_endpoints,38310
ldpc_processor,wire_length_um,418989
