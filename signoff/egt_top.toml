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
workload = "test=workload"

# release 1.1: setup at SS in every mode at least 20 ps (release 1.0: 3.9 ps), and
# the block's power on the workload below release 1.0's 122.6 mW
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

[[goal]]
figure = "power_mw"
max = 122.59
