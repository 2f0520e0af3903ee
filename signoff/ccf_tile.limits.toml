# Khiva-CCF tile: limits from the specification
kind = "block"
kit = "asap7"

# planned size: twice the tile's estimate of 24,000 cells
cells = 48000

[limits]
# the tile's share of the 3% static drop; the top holds the other 2%
ir_drop_pct = 1.0

[routing]
# tiles route and hold their grid on M1 to M6
top_layer = "M6"
top_supply_layer = "M6"

# core clock: 1.0625 GHz at SS, 0.63 V, 100 C
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

# scan shift at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]
