# Solvang-RSE pair tile: limits from the specification
kind = "block"
kit = "asap7"

# twice the planned 26,000 cells of one tile
cells = 52000

[limits]
# the 2% static drop per rail is shared: 0.5% inside a tile, 1.5% in the top
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.010, 0.020]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.020]
