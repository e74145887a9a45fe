# Sign-off configuration of the top level, which reads the tile by its views
include = "signoff/alloa_rtt.limits.toml"
design = "design.json"
patience = 3
related_clocks = [["clk", "axi_clk"]]

# The netlist of the RTL as it stands, and the top laid out anew at 625 ps on
# release 1.2's floorplan with the views of the 1.3 tile
[files]
synth = "build/alloa_rtt/synth/netlist.v"
def = "build/alloa_rtt/final.def"
gds = "build/alloa_rtt/final.gds"

[frozen]
start = "build/release_1_2/build/alloa_rtt/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the top is laid out anew at 625 ps on release 1.2's floorplan, whose ports, pins, pin order and outline stay (check-base rebuilds that layout)"

# Targets of release 1.3: clk at 625 ps and axi_clk at 1,250 ps, and the
# power of eight tiles at their goal and the top's own logic of release 1.2
# scaled by 680/625 with 5% to spare, the memories' 22.5 mW and leakage of
# 1.35 mW as they were (run S32)
[[goal]]
figure = "period_ns"
max = 0.625

[[goal]]
figure = "period_axi_clk_ns"
max = 1.25

[[goal]]
figure = "power_mw"
max = 377.7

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

# Bits that the record formats fix at zero (specification, Data formats)
[[allow]]
what = "constant_output"
names = ["hit_data[57]", "hit_data[58]", "hit_data[59]", "hit_data[60]", "hit_data[61]", "hit_data[62]", "hit_data[63]"]
reason = "bits 63:57 of the hit record are zero by its format"

[[allow]]
what = "unread_input"
names = ["ray_data[139]", "ray_data[140]", "ray_data[141]", "ray_data[142]", "ray_data[143]"]
reason = "bits 143:139 of the ray record are zero by its format and carry nothing"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "the registers are 32-bit words, and the slave decodes address bits 11:2 and ignores bits 1:0 (interface, registers)"

# The tiles' scan inputs pass from the top's pins to the tiles' pins. In
# functional mode scan_en is held low, so no tile flop takes its SI, and the
# SDC cuts their setup paths; the shift mode times the chains at 5 ns.
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_tile_*.scan_in"]
modes = ["func"]
reason = "scan data, taken only while scan_en is high, which functional mode holds low; shift mode times these paths"

# Synthesis joins the first two rows of this array under one name
# (done_group[0][7:0]), where the check's reader keeps two rows of four bits,
# so they are paired by the random runs. The flow's equivalence proof pairs
# them and proves the routed netlist equal to the RTL.
[[retimed]]
registers = ["u_results.u_retire.done_group*"]
reason = "rows 0 and 1 of the retire queue are joined under one name by synthesis and split by the check's reader; the flow's equivalence proof covers them"
