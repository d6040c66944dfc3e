read_slang --threads 4 --keep-hierarchy --top ldpc_decoder --blackboxed-module ldpc_processor --blackboxed-module ldpc_clock_gate -f build/top/rtl.f
hierarchy -top ldpc_decoder
synth -top ldpc_decoder
dfflibmap -liberty build/top/lib/SEQ.lib
abc -D 889 -liberty build/top/lib/SIMPLE.lib -liberty build/top/lib/AO.lib -liberty build/top/lib/OA.lib -liberty build/top/lib/INVBUF.lib -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*
opt_clean
tee -o build/top/cells.txt stat -top ldpc_decoder
