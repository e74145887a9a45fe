# Sign-off configuration of the top level, which reads the tile by its views
include = "signoff/alloa_rtt.limits.toml"
design = "design.json"
patience = 3
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/alloa_rtt/synth/netlist.v"
def = "build/alloa_rtt/final.def"
gds = "build/alloa_rtt/final.gds"

[[mode]]
name = "func"
sdc = ["sdc/alloa_rtt.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/alloa_rtt_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "rtt_tile"
lef = "build/rtt_tile/views/rtt_tile.lef"
gds = "build/rtt_tile/final.gds"
lib = { slow = "build/rtt_tile/views/rtt_tile_SS.lib", typical = "build/rtt_tile/views/rtt_tile_TT.lib", fast = "build/rtt_tile/views/rtt_tile_FF.lib" }

# Budgets of the ports that the specification's limits leave to the project
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.270]

[[timing.port]]
name = ["axi_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.680]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.310]
output_ns = [0.0, 0.310]

# Shift mode keeps the functional budgets
[[timing.port]]
name = ["leaf_*", "ray_*", "rst_n"]
modes = ["shift"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]

[[timing.port]]
name = ["hit_*", "scan_*"]
modes = ["shift"]
input_ns = [0.0, 0.310]
output_ns = [0.0, 0.310]

[[timing.port]]
name = ["s_axi_*", "axi_rst_n"]
modes = ["shift"]
input_ns = [0.0, 0.680]
output_ns = [0.0, 0.680]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"
