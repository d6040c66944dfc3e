kind = "block"
kit = "asap7"
cells = 20000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["llr_*"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["pay_*"]
modes = ["func"]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[limits]
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_lanes"
min = 8
max = 16

[[goal]]
figure = "lane_gbps"
value = "bench_payload_bits_per_cycle / bench_lanes / period_ns"
min = 0.56

[[goal]]
figure = "payload_gbps"
value = "bench_payload_bits_per_cycle / period_ns"
min = 8.99

[[goal]]
figure = "die_area_um2"
max = 195395
