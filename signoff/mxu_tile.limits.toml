# mxu_tile: the specification's limits for the hardened tile
kind = "block"
kit = "asap7"
cells = 54000                  # ceiling: twice the planned 27,000 cells

[limits]
ir_drop_pct = 0.5              # the tile's share of the 2% static drop

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline fixed at RTL freeze: 104.058 x 126.360 um
[[goal]]
figure = "die_area_um2"
min = 13148.0
max = 13150.0
