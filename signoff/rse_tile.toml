include = "signoff/rse_tile.limits.toml"
design = "designs/rse_tile.json"

# Workload power at TT of release 1.2: the trial's 9.63 mW plus 5%
[[goal]]
figure = "power_mw"
max = 10.1

[files]
synth = "build/tile/synth/rse_tile.v"
def = "build/tile/flow/results/asap7/rse_tile/base/6_final.def"
gds = "build/tile/flow/results/asap7/rse_tile/base/6_final.gds"

# The kit's SRAM, which the top's bench holds around the tile, with the
# project's own simulation model
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc = ["constraints/rse_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rse_tile_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after the first placement, and scan_out is tied low in the RTL"

# The tile's own port budgets: 400 ps of the 709 ps period outside the tile,
# since the tile registers its ports and the top pipelines the way to them
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# Scan shift at 100 MHz from the tester
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# The tile's own bench drives the tile ports directly, with records back to
# back and the return path held off in long stretches, which the engine bench
# cannot do through the top. It runs every tile case in one run.
[[extra_bench]]
top = "rse_tile_tb"
files = ["tb/unit/rse_tile_tb.sv"]
defines = ["PORTS_ONLY"]
timescale = "1ns/1ps"
plusargs = ["+suite"]

# A home and a neighbor whose force sits on an exact tie of the t P(t)
# rounding, three times over, once with the return path open and once under
# random back-pressure. Only a tie shows the sticky bit of that rounding.
[[extra_bench]]
top = "rse_tile_tie_tb"
files = ["tb/unit/rse_tile_tie_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+seed=1"]
