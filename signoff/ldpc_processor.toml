include = "signoff/ldpc_processor.limits.toml"
design = "designs/ldpc_processor.json"

[files]
synth = "build/ldpc_processor/1_synth.v"
odb = "build/ldpc_processor/6_final.odb"
gds = "build/ldpc_processor/6_final.gds"

# MODES
# One constraint file serves both modes and reads SIGNOFF_MODE.
[[mode]]
name = "func"
sdc = ["constraints/ldpc_processor.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ldpc_processor.sdc"]

# PORT BUDGETS
# Each neighbour sees 0.60 T outside, as derived in the constraint notes
# under Port budgets. Move these together with port_share in the SDC.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["hin_*", "cfg_word", "rst_n", "scan_in"]
input_pct = [0, 60]

[[timing.port]]
name = ["hout_*", "scan_out"]
output_pct = [0, 60]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "build/kit/lib/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped for scan flip-flops and stitched after floorplan; the RTL ties the scan outputs"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["cfg_word[9]", "cfg_word[10]", "cfg_word[11]", "cfg_word[12]", "cfg_word[13]", "cfg_word[14]", "cfg_word[15]"]
reason = "the broadcast's upper data bits carry LLR_SCALE and FRAME_LEN for the entry and exit; a processor uses the shift and offset bits only"

# PROCESSOR BENCH
# The top's bench cannot show what a processor hands on before its first
# frame, nor a broadcast cut short by an APB reset.
[[extra_bench]]
top = "proc_tb"
files = ["tests/proc/proc_tb.sv"]
plusargs = ["+case=proc_zeros +order=chain +gaps=none +seed=1", "+case=proc_first +order=entry +gaps=none +seed=1 +abort=47"]
