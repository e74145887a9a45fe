# Alloa-RTT tester tile: limits from the specification
kind = "block"
kit = "asap7"

# Twice the tile's estimate of 38,000 cells
cells = 76000

[limits]
# 3% per rail, shared as 1% in the tile and 2% at the top
ir_drop_pct = 1.0

[routing]
top_layer = "M5"

# Core clock, 1.47 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.680
uncertainty_ns = [0.008, 0.020]

# Scan shift at 200 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.020]

# Tile outline fixed at RTL freeze: 76.248 x 194.940 um, sized for 68% utilization
[[goal]]
figure = "die_area_um2"
min = 14863.0
max = 14864.6
