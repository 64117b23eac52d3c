# egt_top: the tagger's top level, with eight egt_tile partitions and twelve SRAMs
kind = "block"
kit = "asap7"

# twice the planned 18,000 cells of the top's own logic
cells = 36000

[limits]
# 3% at 1.25 times full load is 2.4% at full load, the workload's power with every
# lane and tile at full rate: 1.8% at the top, 0.6% inside a tile
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power: the kit's Liberty charges 1.345 pJ on each clock edge and 0.129 mW
# of leakage, about 3.0 mW a macro at 941 ps and 3.2 mW at 888 ps, which covers the
# specification's 3 mW for a 256x64 and exceeds its 2 mW for a 256x32, so nothing
# is added to it: power has no macro_mw entry, and each SRAM counts by its
# Liberty alone (an entry of 0.0 is refused by sign-off)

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

# AXI clock: the core clock divided by two, synchronous
[[timing.clock]]
name = ["axi_clk"]
modes = ["func", "capture", "bist", "tap"]
period_ns = 1.882
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["axi_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# TAP clock: 25 MHz, asynchronous
[[timing.clock]]
name = ["tck"]
modes = ["func", "shift", "capture", "bist", "tap"]
period_ns = 40.0
uncertainty_ns = [0.008, 0.028]

# port budgets at speed
[[timing.port]]
name = ["hit_*"]
modes = ["func", "capture", "bist", "tap"]
input_ns = [0.0, 0.425]

[[timing.port]]
name = ["cluster_*"]
modes = ["func", "capture", "bist", "tap"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["vertex_*"]
modes = ["func", "capture", "bist", "tap"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = ["bus_in*"]
modes = ["func", "capture", "bist", "tap"]
input_ns = [0.0, 0.520]

[[timing.port]]
name = ["bus_out*"]
modes = ["func", "capture", "bist", "tap"]
output_ns = [0.0, 0.520]

[[timing.port]]
name = ["tag_*"]
modes = ["func", "capture", "bist", "tap"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["axi_*"]
modes = ["func", "capture", "bist", "tap"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]

# every other port and mode: TAP, scan, and the ports above in scan shift
[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# sustained throughput and latency from the workload run
[[goal]]
figure = "bench_hits_per_cycle"
min = 8.0

[[goal]]
figure = "bench_tags_per_cycle"
min = 4.0

[[goal]]
figure = "bench_latency_cycles"
max = 20.0

# die outline at RTL freeze: four tiles at 58% utilization across three 10 um
# channels, two tile rows about the spine, and the edges (524.448 x 196.020 um,
# 102,802.3 um2)
[[goal]]
figure = "die_area_um2"
max = 102803.0
