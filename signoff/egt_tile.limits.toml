# egt_tile: one of eight identical hardened tiles of the timing-layer tagger
kind = "block"
kit = "asap7"

# twice the planned 25,000 cells of one tile
cells = 50000

[limits]
# 3% at 1.25 times full load is 2.4% at full load, the workload's power with every
# lane and tile at full rate: 0.6% inside the tile, 1.8% at the top
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# core clock: 1.0625 GHz at speed, 100 MHz in scan shift
[[timing.clock]]
name = ["core_clk"]
modes = ["func", "capture", "bist", "tap"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# tile outline at RTL freeze: a 2:1 core at 58% utilization with its margins
# (121.122 x 61.830 um)
[[goal]]
figure = "die_area_um2"
max = 7489.0
