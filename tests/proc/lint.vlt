`verilator_config
// The scan chains are stitched in the layout flow; the RTL leaves scan_in open.
lint_off -rule UNUSEDSIGNAL -file "*ldpc_processor.sv" -match "*'scan_in'*"
// A processor uses nine data bits of the broadcast; the upper ones carry LLR_SCALE and FRAME_LEN.
lint_off -rule UNUSEDSIGNAL -file "*ldpc_proc_config.sv" -match "*'cfg_word'*"
// The shared configuration package also holds the top's addresses and reset values.
lint_off -rule UNUSEDPARAM -file "*ldpc_config_pkg.sv"
