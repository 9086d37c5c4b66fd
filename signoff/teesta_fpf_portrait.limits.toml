# Teesta-FPF sign-off limits of the portrait derivative, from the specification:
# the limits of the 1.35 GHz part on an outline turned to 1:1.3 (taller than
# wide) for a second SoC
kind = "block"
kit = "asap7"
cells = 160000                    # twice the planned 80,000, as a ceiling

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x64 = 1.5 }

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

# Port budgets by interface
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.27]
output_ns = [0.0, 0.30]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.27]
output_ns = [0.0, 0.30]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Throughput: about 154,000 cycles for 640 x 480 at two lanes, scaled by the lane count
[[goal]]
figure = "frame_lane_cycles"
value = "bench_frame_cycles * bench_lanes"
max = 310000

# Latency of a corrected pixel after the last pixel of its window enters
[[goal]]
figure = "bench_latency_max"
max = 32

# Outline: 1:1.3, read on the die that integration receives. Its area follows
# from the derivative's own synthesis at 63% starting utilisation, which the
# floorplan check holds, so no bound on die_area_um2 stands here.
[[goal]]
figure = "die_aspect"
value = "die_height_um / die_width_um"
min = 1.29
max = 1.31
