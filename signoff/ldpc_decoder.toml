include = ["signoff/ldpc_decoder.limits.toml", "flow/ldpc_decoder/bumps.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/ldpc_decoder/1_synth.v"
odb = "build/ldpc_decoder/6_final.odb"
gds = "build/ldpc_decoder/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ldpc_decoder_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ldpc_decoder_shift.sdc"]

# PORT BUDGETS
# The specification's budgets bind in func. Shift keeps the same figures.
[[timing.port]]
name = ["llr_*"]
modes = ["shift"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["pay_*"]
modes = ["shift"]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["apb_*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# The specification gives no scan budget. Each scan port takes the budget of
# the functional ports of its chain's clock, so chain 8 on pclk has more.
[[timing.port]]
name = ["scan_in"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["scan_out"]
output_ns = [0.0, 0.355]

# MACROS
# The routed processor's views, one corner a session. An early run points
# this at a folder without views (-D), so that the partition stands as its
# RTL ports.
[vars]
processor_views = "build/views"

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "build/kit/lib/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "ldpc_processor"
lef = "$processor_views/ldpc_processor.lef"
gds = "build/ldpc_processor/6_final.gds"
lib = { slow = "$processor_views/ldpc_processor_SS.lib", typical = "$processor_views/ldpc_processor_TT.lib", fast = "$processor_views/ldpc_processor_FF.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0, "u_proc*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped for scan flip-flops and the chains stitched by location after placement, which feeds the scan inputs of u_proc0 to u_proc3 from the top's own flops; in functional mode a partition's scan inputs reach only scan multiplexers that scan_en = 0 holds closed, and the scan shift simulation tests the chains through them"

# POPCOUNT REGISTER NAMES
[[retimed]]
registers = ["u_exit.u_unsat.p2_count*", "u_exit.u_unsat.p3_count*"]
reason = "synthesis names the bits of the popcount arrays by their flat index (p2_count[1][0] is the 129th bit), so the netlist's names point to other bits of the RTL"

# UNUSED APB BITS
# Unlisted register bits read as 0 and ignore writes.
[[allow]]
what = "constant_output"
names = ["apb_prdata[21]", "apb_prdata[22]", "apb_prdata[23]", "apb_prdata[24]", "apb_prdata[25]", "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[30]", "apb_prdata[31]"]
reason = "no readable field reaches above bit 20 (LAST_UNSAT is the widest), so these read data bits are always 0"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no writable field reaches above bit 11 (FRAME_LEN is the widest), so these write data bits are ignored"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "asynchronous reset pins, released through two-flop reset synchronizers in both domains"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.enable_reg"]
reason = "CTRL.ENABLE is a level that changes only on an APB write"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_reset_sync.rst_n_reg"]
reason = "the synchronized APB reset is a level that clears the core's enable and holds the core's end of the status handshake in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.commit_req_reg", "u_cdc.status_seen_reg"]
reason = "commit request and status acknowledge toggles, each held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.commit_ack_reg", "u_cdc.status_toggle_reg"]
reason = "commit acknowledge and status request toggles, each held until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["u_apb.frame_len[*]_reg", "u_apb.llr_scale[*]_reg", "u_apb.offset[*]_reg", "u_apb.g_shift[*].entry[*]_reg"]
reason = "configuration registers are held from the last write before a commit, and through an APB reset until a pending commit is acknowledged, and are sampled only after the commit request toggle has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.status_core[*]_reg"]
reason = "the status snapshot is held between toggles of the status request and loaded on pclk only when the synchronized request changes"

# The feed points of the bump array come from the flow (bumps.toml).
[power]
mode = "func"
