# Sign-off configuration of the tester tile, a hardened block placed eight times
include = "signoff/rtt_tile.limits.toml"
design = "designs/rtt_tile.json"

[files]
synth = "build/rtt_tile/synth/netlist.v"
def = "build/rtt_tile/final.def"
gds = "build/rtt_tile/final.gds"

# Release 1.3 lays the tile out again at 625 ps on release 1.2's outline and
# pins, so that the top's floorplan and the tile's LEF stand
[frozen]
start = "build/release_1_2/build/rtt_tile/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.3 lays the tile out again for 1.6 GHz; its outline, pins and pin order are release 1.2's (check-base rebuilds that layout)"

# Targets of release 1.3: 625 ps, and the power of release 1.2 (29.63 mW,
# run S31) scaled by 680/625 with 5% to spare
[[goal]]
figure = "period_ns"
max = 0.625

[[goal]]
figure = "power_mw"
max = 33.9

[[mode]]
name = "func"
sdc = ["sdc/rtt_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/rtt_tile_shift.sdc"]

# Port budgets of the tile, derived from the top's floorplan in the
# specification (section "Tile port budgets")
[[timing.port]]
name = ["bc_*", "rl_*"]
input_ns = [0.030, 0.470]

[[timing.port]]
name = ["res_ready"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["rst_n", "scan_en", "scan_in*"]
input_ns = [0.0, 0.340]

[[timing.port]]
name = ["refuse_*", "room", "res_valid", "res_end", "res_data*", "stat_*"]
output_ns = [0.0, 0.480]

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 0.340]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

# The tile is tested where it stands, in the top's bench, which needs the top's memories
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

