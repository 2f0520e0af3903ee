# Khiva-CCF top: limits from the specification
kind = "block"
kit = "asap7"

# planned size of the top's own logic: twice its estimate of 20,000 cells
cells = 40000

[limits]
# the top's share of the 3% static drop; each tile holds the other 1%
ir_drop_pct = 2.0

[routing]
# top signals on M1 to M7; M8 and M9 carry power only
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_64x28 = 1.2, fakeram7_256x32 = 2.0 }

# core clock: 1.0625 GHz at SS, 0.63 V, 100 C
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

# AHB-Lite clock, asynchronous to clk
[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.028]

# scan shift at 100 MHz on both clocks
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# input stream: the link deframer abuts the west edge
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# output stream: the event builder sits across the die
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# AHB-Lite, against hclk
[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# every port in scan shift, against the 100 MHz test clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# test ports in functional mode
[[timing.port]]
name = ["scan_*", "test_mode"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# core clock and reset pins
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# sustained workload: one input beat every cycle
[[goal]]
figure = "bench_input_beats_per_kcycle"
min = 1000

# a frame's last cluster leaves within 96 cycles of its last beat, without backpressure
[[goal]]
figure = "bench_max_frame_latency_cycles"
max = 96

# outline at 58% tile utilization, with the tile that exchanges its border C seeds and sums with its
# neighbours: 643.84 x 402.84 um (1.6:1), plus one row pair of rounding in height
[[goal]]
figure = "die_area_um2"
max = 259800
