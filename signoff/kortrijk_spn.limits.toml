kind = "block"
kit = "asap7"
cells = 96000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x256 = 4.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = "in_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "out_*"
modes = ["func", "shift"]
output_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "rst_n"
modes = ["func", "shift"]
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[goal]]
figure = "bench_pixels_per_kcycle"
min = 1000

[[goal]]
figure = "bench_latency_cycles"
max = 1565

# Outline fixed at RTL freeze from 48% starting utilization:
# 259.2 um x 129.6 um, long edges north and south
[[goal]]
figure = "die_area_um2"
max = 33593
