include = ["signoff/egt_tile.limits.toml", "signoff/egt_tile.common.toml"]

# the 1.0625 GHz grade
[[mode]]
name = "func"
sdc = ["constraints/egt_tile_func.sdc"]
vars = { EGT_CORE_PERIOD = "941", EGT_AXI_PERIOD = "1882" }

[[mode]]
name = "shift"
sdc = ["constraints/egt_tile_shift.sdc"]
vars = { EGT_CORE_PERIOD = "941", EGT_AXI_PERIOD = "1882" }

[[mode]]
name = "capture"
sdc = ["constraints/egt_tile_capture.sdc"]
vars = { EGT_CORE_PERIOD = "941", EGT_AXI_PERIOD = "1882" }

[[mode]]
name = "bist"
sdc = ["constraints/egt_tile_bist.sdc"]
vars = { EGT_CORE_PERIOD = "941", EGT_AXI_PERIOD = "1882" }

[[mode]]
name = "tap"
sdc = ["constraints/egt_tile_tap.sdc"]
vars = { EGT_CORE_PERIOD = "941", EGT_AXI_PERIOD = "1882" }

# the tile is tested where it stands, so its power is that of the top's workload;
# it is fed over its M6 supply pins, which the top's M7 straps join
[power]
workload = "test=workload +period_ns=0.941"
# full load: the bench's measured traffic, 3,000 core cycles in which every lane has a
# hit in every cycle and every tile a cluster in every two cycles, from the cycle
# starting at 4,576.612 ns to the one ending at 7,399.612 ns at 0.941 ns (the workload's
# schedule: start-up, table load through AXI, 300 cycles of traffic, then the 3,000
# measured), rounded inward to whole ns; the table load before it is left out, and
# scripts/check_window.py (make own-checks) fails if a cycle of the window is not at
# full rate
from_ns = 4577.0
to_ns = 7399.0

# release 1.1: the tile's cell area below release 1.0's 4,481.8 um2
[[goal]]
figure = "cell_area_um2"
max = 4481.7
