include = ["signoff/egt_top_1125.limits.toml", "signoff/egt_top.common.toml"]

# the 1.125 GHz grade, on the same layout
[[mode]]
name = "func"
sdc = ["constraints/egt_top_func.sdc"]
vars = { EGT_CORE_PERIOD = "888", EGT_AXI_PERIOD = "1776" }

[[mode]]
name = "shift"
sdc = ["constraints/egt_top_shift.sdc"]
vars = { EGT_CORE_PERIOD = "888", EGT_AXI_PERIOD = "1776" }

[[mode]]
name = "capture"
sdc = ["constraints/egt_top_capture.sdc"]
vars = { EGT_CORE_PERIOD = "888", EGT_AXI_PERIOD = "1776" }

[[mode]]
name = "bist"
sdc = ["constraints/egt_top_bist.sdc"]
vars = { EGT_CORE_PERIOD = "888", EGT_AXI_PERIOD = "1776" }

[[mode]]
name = "tap"
sdc = ["constraints/egt_top_tap.sdc"]
vars = { EGT_CORE_PERIOD = "888", EGT_AXI_PERIOD = "1776" }

# the hardened tile, eight times, with the tile's run of the same grade
[[macro]]
name = "egt_tile"
lef = "build/egt_tile/views/egt_tile.lef"
gds = "build/egt_tile/final.gds"
lib = { slow = "build/egt_tile/views/egt_tile_ss.lib", typical = "build/egt_tile/views/egt_tile_tt.lib", fast = "build/egt_tile/views/egt_tile_ff.lib" }
report = "build/signoff/egt_tile_1125/report.json"

# power from the workload with every lane and tile at full rate, the core clock at the grade's period
[power]
workload = "test=workload +period_ns=0.888"
# full load: the bench's measured traffic, 3,000 core cycles in which every lane has a
# hit in every cycle and every tile a cluster in every two cycles, from the cycle
# starting at 4,324.228 ns to the one ending at 6,988.228 ns at 0.888 ns (the workload's
# schedule: start-up, table load through AXI, 300 cycles of traffic, then the 3,000
# measured), rounded inward to whole ns; the table load before it is left out, and
# scripts/check_window.py (make own-checks) fails if a cycle of the window is not at
# full rate
from_ns = 4325.0
to_ns = 6988.0

# release 2.0: setup at SS in every mode at least 10 ps at 888 ps
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.01

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.01

[[goal]]
figure = "setup_slack_capture_SS_ns"
min = 0.01

[[goal]]
figure = "setup_slack_bist_SS_ns"
min = 0.01

[[goal]]
figure = "setup_slack_tap_SS_ns"
min = 0.01

# release 2.1: block power at full load at least 5.0 mW (3.4%) below revision C's
# 148.02 mW, from release 2.0.1's breakdown and its lever estimates
[[goal]]
figure = "power_mw"
max = 143.0
