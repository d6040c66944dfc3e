name,figure,value
ldpc_processor,bench_lanes,16
ldpc_processor,bench_payload_bits_per_cycle,8
ldpc_processor,cell_area_um2,8185.18
ldpc_processor,core_area_um2,19648.4
ldpc_processor,die_area_um2,20295.4
ldpc_processor,excepted_endpoints,0
ldpc_processor,exceptions,1
ldpc_processor,hold_slack_ns,0.009306
ldpc_processor,period_ns,0.889
ldpc_processor,power_mw,37.5659
ldpc_processor,setup_slack_ns,0.007967
ldpc_processor,synth_cells,53432
ldpc_processor,timed_endpoints,38310
ldpc_processor,wire_length_um,418989
