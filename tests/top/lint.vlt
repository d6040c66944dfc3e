`verilator_config
// The processor stand-in is a test model and is not held to lint.
lint_off -file "*tests/top/stub_*"
// scan_in[8] feeds the pclk chain, which is stitched in layout.
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/ldpc_decoder.sv" -match "*'scan_in'[8]*"
// Register bits above each field read as 0 and ignore writes.
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/ldpc_apb.sv" -match "*'apb_pwdata'[31:12]*"
// Broadcast data bits above FRAME_LEN are always 0.
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/ldpc_exit.sv" -match "*'cfg_word'[15:12]*"
