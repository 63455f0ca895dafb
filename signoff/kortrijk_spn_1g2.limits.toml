# Speed grade of kortrijk_spn at 1.2 GHz: the same block, function, latency,
# outline and pins as the 1.0 GHz grade, with the functional clock at 833 ps.
# The stream port budgets stay at 350 ps each and the scan shift clock at
# 200 MHz. The reset input gets 420 ps in func, about half the period as in
# the 1.0 GHz grade, and 500 ps in shift as there.
kind = "block"
kit = "asap7"
cells = 96000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# 4 mW per SRAM at 1.0 GHz, scaled with the access rate to 1.2 GHz
[power]
macro_mw.fakeram7_256x256 = 4.8

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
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
modes = ["func"]
input_ns = [0.0, 0.42]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "rst_n"
modes = ["shift"]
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

# The outline of the 1.0 GHz grade, so that the grades swap in the chip:
# 259.2 um x 129.6 um, long edges north and south
[[goal]]
figure = "die_area_um2"
max = 33593

# Energy per pixel at TT at most 5% above the 1.0 GHz grade's 51.5 pJ
[[goal]]
figure = "power_mw"
max = 64.9
