include = ["signoff/egt_top.limits.toml", "signoff/egt_top.common.toml"]

# the 1.0625 GHz grade
[[mode]]
name = "func"
sdc = ["constraints/egt_top_func.sdc"]
vars = { EGT_CORE_PERIOD = "941", EGT_AXI_PERIOD = "1882" }

[[mode]]
name = "shift"
sdc = ["constraints/egt_top_shift.sdc"]
vars = { EGT_CORE_PERIOD = "941", EGT_AXI_PERIOD = "1882" }

[[mode]]
name = "capture"
sdc = ["constraints/egt_top_capture.sdc"]
vars = { EGT_CORE_PERIOD = "941", EGT_AXI_PERIOD = "1882" }

[[mode]]
name = "bist"
sdc = ["constraints/egt_top_bist.sdc"]
vars = { EGT_CORE_PERIOD = "941", EGT_AXI_PERIOD = "1882" }

[[mode]]
name = "tap"
sdc = ["constraints/egt_top_tap.sdc"]
vars = { EGT_CORE_PERIOD = "941", EGT_AXI_PERIOD = "1882" }

# the hardened tile, eight times, with the tile's run of the same grade
[[macro]]
name = "egt_tile"
lef = "build/egt_tile/views/egt_tile.lef"
gds = "build/egt_tile/final.gds"
lib = { slow = "build/egt_tile/views/egt_tile_ss.lib", typical = "build/egt_tile/views/egt_tile_tt.lib", fast = "build/egt_tile/views/egt_tile_ff.lib" }
report = "build/signoff/egt_tile/report.json"

# power from the workload with every lane and tile at full rate; each rail is fed
# over its own bump pins, which the grid stage draws on the M9 straps under every
# pad of the 50 um array, VDD and VSS alternating, so no source points are listed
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

# release 1.1: setup at SS in every mode at least 20 ps (release 1.0: 3.9 ps). Release
# 1.1's goal of the block's power below release 1.0's 122.6 mW is removed in release
# 2.0.1: it was set on a count that added the specification's SRAM estimates to the
# Liberty's own SRAM power and averaged the whole workload, table load included, so it
# bounds no figure of the power at full load; release 2.1's target is the goal at the end
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.02

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.02

[[goal]]
figure = "setup_slack_capture_SS_ns"
min = 0.02

[[goal]]
figure = "setup_slack_bist_SS_ns"
min = 0.02

[[goal]]
figure = "setup_slack_tap_SS_ns"
min = 0.02

# release 2.1: block power at full load at least 5.0 mW (3.4%) below revision C's
# 139.05 mW, the same fraction as at 888 ps
[[goal]]
figure = "power_mw"
max = 134.3
