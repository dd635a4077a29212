# Intra predictor: the specification's limits for the flat block
kind = "block"
kit = "asap7"
cells = 160000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_128x64 = 1.2
macro_mw.fakeram7_256x32 = 1.2
macro_mw.fakeram_32x46 = 0.5
macro_mw.fakeregfile_32x46 = 0.5
macro_mw.volt_temp_sensor = 0.2

[timing]
max_delay_ns = 0.740

# Functional clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.740
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "sens_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.022]

# Scan shift: every clock port carries the shift clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

# West: block descriptors
[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# East: predicted pixels
[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# East: reconstructed edge writeback
[[timing.port]]
name = "wb_*"
modes = ["func"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# North: APB
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Clocks, resets and scan
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Throughput and loop latencies, from the workload bench
[[goal]]
figure = "bench_min_lane_rate_pct"
min = 100

[[goal]]
figure = "bench_max_fi32_cycles"
max = 160

[[goal]]
figure = "bench_max_wb_loop_cycles"
max = 16

[[goal]]
figure = "bench_max_alarm_stall_cycles"
max = 4

# Outline fixed at RTL freeze: 3:2, long side east-west, from 62% starting utilization
[[goal]]
figure = "die_area_um2"
max = 42578.3

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.499
max = 1.501
