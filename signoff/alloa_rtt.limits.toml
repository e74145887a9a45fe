# Alloa-RTT top level: limits from the specification
kind = "block"
kit = "asap7"

# Twice the top's own estimate of 28,000 cells, tiles excluded
cells = 56000

[limits]
# 3% per rail, shared as 2% at the top and 1% in each tile
ir_drop_pct = 2.0

[routing]
# Signals up to M7; M8 and M9 carry power
top_layer = "M7"

[power.macro_mw]
fakeram_256x128 = 3.0
fakeram_256x64 = 2.5
fakeregfile_128x64 = 2.5
fakeram7_256x32 = 1.5

# Core clock, 1.47 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.680
uncertainty_ns = [0.008, 0.020]

# AXI4-Lite clock, the core clock divided by two
[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 1.360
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

# North: leaf and ray ports
[[timing.port]]
name = ["leaf_*", "ray_*"]
modes = ["func"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]

# South: hit results
[[timing.port]]
name = ["hit_*"]
modes = ["func"]
input_ns = [0.0, 0.310]
output_ns = [0.0, 0.310]

# West: AXI4-Lite on the divided clock
[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.680]
output_ns = [0.0, 0.680]

# Every port, every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Sustained workload: tests completed per cycle, 16 lanes at full rate
[[goal]]
figure = "bench_tests_per_cycle"
min = 15.8

# Strip outline fixed at RTL freeze: 861.030 x 198.180 um (4.34 to 1)
[[goal]]
figure = "die_area_um2"
min = 170637.0
max = 170641.0
