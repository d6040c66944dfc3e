read_liberty -lib build/top/lib/SEQ.lib
read_verilog flow/cells/ldpc_clock_gate.v
read_slang --threads 4 --top ldpc_decoder --blackboxed-module ldpc_processor -f build/top/rtl_timing.f
hierarchy -top ldpc_decoder
synth -top ldpc_decoder -flatten
splitnets
rename -wire t:*DFF*
dfflibmap -liberty build/top/lib/SEQ.lib
abc -D 889 -liberty build/top/lib/SIMPLE.lib -liberty build/top/lib/AO.lib -liberty build/top/lib/OA.lib -liberty build/top/lib/INVBUF.lib -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*
opt_clean
delete t:ldpc_processor
hilomap -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
write_verilog -noattr build/top/timing_netlist.v
