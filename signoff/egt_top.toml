include = "signoff/egt_top.limits.toml"
design = "design.json"

# the AXI clock is the core clock divided by two outside the block, with aligned
# rising edges, so the crossings between them are timed and need no synchronizer
related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/egt_top/synth.v"
def = "build/egt_top/final.def"
gds = "build/egt_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/egt_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/egt_top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/egt_top_capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/egt_top_bist.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/egt_top_tap.sdc"]

# SRAMs from the kit
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# the hardened tile, eight times
[[macro]]
name = "egt_tile"
lef = "build/egt_tile/views/egt_tile.lef"
gds = "build/egt_tile/final.gds"
lib = { slow = "build/egt_tile/views/egt_tile_ss.lib", typical = "build/egt_tile/views/egt_tile_tt.lib", fast = "build/egt_tile/views/egt_tile_ff.lib" }

# scan is added in layout: the RTL reads no scan input and ties the scan outputs
# low, at the top and at the tiles' scan pins alike; in operation scan_en is low
# and a tile ignores its scan inputs, so they are held at the RTL's value.
[[inserted]]
hold = { scan_en = 0, "egt_tile/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by placement after synthesis, through the top and the tiles"

# lockup latches at the chain joins between tiles and the top, between the two
# tiles of a chain, and between core_clk and axi_clk registers
[[allow]]
what = "latch"
names = ["*scan_lockup*"]
reason = "a lockup latch holds the last bit of one chain segment for half a cycle, so shift keeps hold across clock trees"

# resets in operation: each is released through a two-stage reset synchronizer
# in every domain that it clears
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n"]
to = ["u_core_reset.*", "u_axi_reset.*", "u_core_reset_axi.*"]
modes = ["func", "bist"]
reason = "asserted at once and released through reset_sync in the core and AXI domains"

# the raw resets also force the port handshakes low between edges, and the
# registers that count a transfer read the same gated handshake
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["g_column*.u_cluster.*", "g_column*.u_tag.*"]
modes = ["func", "bist"]
reason = "cluster_ready and tag_valid fall with core_rst_n, and every register behind them is cleared by the synchronized core reset two edges later"

[[crossing]]
scheme = "other"
from = ["axi_rst_n"]
to = ["u_axi.*"]
modes = ["func", "bist"]
reason = "the AXI ready and valid signals fall with axi_rst_n, and every register behind them is cleared by the synchronized AXI reset two edges later"

# in test mode the synchronizers are bypassed, so that the reset ports drive the
# functional flip-flops directly in scan; in the tap mode test mode may change
[[crossing]]
scheme = "other"
from = ["core_rst_n", "axi_rst_n"]
modes = ["shift", "capture", "tap"]
reason = "test mode bypasses the reset synchronizers, and the tester applies the reset with the clocks stopped"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "the TAP controller and its registers are cleared asynchronously as IEEE 1149.1 defines, and tck is held while trst_n is released"

# TAP controls into the core and AXI domains
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.run_q*", "u_tap.test_mode_q*"]
reason = "the BIST run bit and test mode pass two-flop synchronizers (sync_2ff) in the core and AXI domains"

# BIST status into tck
[[crossing]]
scheme = "synchroniser"
from = ["u_bist.done_q*"]
reason = "BIST done passes a two-flop synchronizer in the TAP"

[[crossing]]
scheme = "qualified"
from = ["g_lane*.u_lane.u_sram.fail_q*", "g_column*.u_cluster.u_sram.fail_q*"]
reason = "the sticky fail flags are stable once BIST is done, and the TAP samples them only after the synchronized done"

# power from the workload with every lane and tile at full rate; each rail is fed
# over its own bump pins, which the grid stage draws on the M9 straps under every
# pad of the 50 um array, VDD and VSS alternating, so no source points are listed
[power]
workload = "test=workload"
