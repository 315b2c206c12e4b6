# Solvang-RSE engine top: limits from the specification
kind = "block"
kit = "asap7"

# twice the planned 25,000 cells of the top's own logic
cells = 50000

[limits]
# the 2% static drop per rail is shared: 0.5% inside a tile, 1.5% in the top
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# each SRAM is counted at 3 mW for the drop analysis
macro_mw.fakeram_256x128 = 3.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.010, 0.020]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 1.418
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.020]

[[timing.clock]]
name = ["axi_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

# streams: 284 ps of the 709 ps core period outside the block
[[timing.port]]
name = ["atom_in_*", "force_out_*"]
modes = ["func"]
input_ns = [0.0, 0.284]
output_ns = [0.0, 0.284]

# AXI4-Lite: 710 ps of the 1,418 ps bus period outside the block
[[timing.port]]
name = ["s_axi_*", "irq"]
modes = ["func"]
input_ns = [0.0, 0.710]
output_ns = [0.0, 0.710]

# every other port in functional mode: the core stream budget
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.284]
output_ns = [0.0, 0.284]

# scan shift at 100 MHz from the tester
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# sustained run: at least 90% of 6 candidate pairs per cycle
[[goal]]
figure = "bench_pairs_per_cycle"
min = 5.4

# outline of release 1.1: the tile of 103.95 x 136.35 um at 68% utilization
# in a 6 by 2 array with channels of at most 10 um, the logic band and the
# SRAM row below it, in a 3:2 die of 695.79 x 463.86 um
[[goal]]
figure = "die_area_um2"
max = 322750
