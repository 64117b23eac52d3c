design = "design.json"

# the AXI clock is the core clock divided by two outside the block, with aligned
# rising edges, so the crossings between them are timed and need no synchronizer
related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/egt_top/synth.v"
def = "build/egt_top/final.def"
gds = "build/egt_top/final.gds"

# SRAMs from the kit
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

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

# the west spare group's lockup latch, for a later metal-only join between clock domains;
# its inputs are on the group's tie-low cell and its output is open
[[allow]]
what = "latch"
names = ["spare_west_dllx1*"]
reason = "a spare lockup latch for a later metal-only fix, tied low and unconnected until then"

[[allow]]
what = "constant_output"
names = [
  "tag_data[0]", "tag_data[1]", "tag_data[2]", "tag_data[3]", "tag_data[4]", "tag_data[5]", "tag_data[6]", "tag_data[59]",
  "tag_data[60]", "tag_data[64]", "tag_data[65]", "tag_data[66]", "tag_data[67]", "tag_data[68]", "tag_data[69]", "tag_data[70]",
  "tag_data[123]", "tag_data[124]", "tag_data[128]", "tag_data[129]", "tag_data[130]", "tag_data[131]", "tag_data[132]", "tag_data[133]",
  "tag_data[134]", "tag_data[187]", "tag_data[188]", "tag_data[192]", "tag_data[193]", "tag_data[194]", "tag_data[195]", "tag_data[196]",
  "tag_data[197]", "tag_data[198]", "tag_data[251]", "tag_data[252]",
]
reason = "the tag word's reserved bits 6:0 read 0, and bits 60:59 of stream c carry the column number c of the tile index, as the specification's tag word gives"

[[allow]]
what = "unread_input"
names = [
  "cluster_data[0]", "cluster_data[1]", "cluster_data[2]", "cluster_data[3]", "cluster_data[4]", "cluster_data[5]", "cluster_data[6]", "cluster_data[7]",
  "cluster_data[8]", "cluster_data[9]", "cluster_data[10]", "cluster_data[11]", "cluster_data[12]", "cluster_data[13]", "cluster_data[14]", "cluster_data[15]",
  "cluster_data[40]", "cluster_data[41]", "cluster_data[42]", "cluster_data[43]", "cluster_data[44]", "cluster_data[45]", "cluster_data[46]", "cluster_data[47]",
  "cluster_data[48]", "cluster_data[49]", "cluster_data[50]", "cluster_data[51]", "cluster_data[52]", "cluster_data[53]", "cluster_data[54]", "cluster_data[55]",
  "cluster_data[80]", "cluster_data[81]", "cluster_data[82]", "cluster_data[83]", "cluster_data[84]", "cluster_data[85]", "cluster_data[86]", "cluster_data[87]",
  "cluster_data[88]", "cluster_data[89]", "cluster_data[90]", "cluster_data[91]", "cluster_data[92]", "cluster_data[93]", "cluster_data[94]", "cluster_data[95]",
  "cluster_data[120]", "cluster_data[121]", "cluster_data[122]", "cluster_data[123]", "cluster_data[124]", "cluster_data[125]", "cluster_data[126]", "cluster_data[127]",
  "cluster_data[128]", "cluster_data[129]", "cluster_data[130]", "cluster_data[131]", "cluster_data[132]", "cluster_data[133]", "cluster_data[134]", "cluster_data[135]",
  "cluster_data[160]", "cluster_data[161]", "cluster_data[162]", "cluster_data[163]", "cluster_data[164]", "cluster_data[165]", "cluster_data[166]", "cluster_data[167]",
  "cluster_data[168]", "cluster_data[169]", "cluster_data[170]", "cluster_data[171]", "cluster_data[172]", "cluster_data[173]", "cluster_data[174]", "cluster_data[175]",
  "cluster_data[200]", "cluster_data[201]", "cluster_data[202]", "cluster_data[203]", "cluster_data[204]", "cluster_data[205]", "cluster_data[206]", "cluster_data[207]",
  "cluster_data[208]", "cluster_data[209]", "cluster_data[210]", "cluster_data[211]", "cluster_data[212]", "cluster_data[213]", "cluster_data[214]", "cluster_data[215]",
  "cluster_data[240]", "cluster_data[241]", "cluster_data[242]", "cluster_data[243]", "cluster_data[244]", "cluster_data[245]", "cluster_data[246]", "cluster_data[247]",
  "cluster_data[248]", "cluster_data[249]", "cluster_data[250]", "cluster_data[251]", "cluster_data[252]", "cluster_data[253]", "cluster_data[254]", "cluster_data[255]",
  "cluster_data[280]", "cluster_data[281]", "cluster_data[282]", "cluster_data[283]", "cluster_data[284]", "cluster_data[285]", "cluster_data[286]", "cluster_data[287]",
  "cluster_data[288]", "cluster_data[289]", "cluster_data[290]", "cluster_data[291]", "cluster_data[292]", "cluster_data[293]", "cluster_data[294]", "cluster_data[295]",
  "vertex_time[12]", "vertex_time[13]", "vertex_time[14]", "vertex_time[15]", "axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]",
]
reason = "the cluster word's energy (bits 15:0) is not used by the tagger, only the vertex time's low 12 bits place it in the 12-bit frame, and AXI address bits 1:0 are ignored, as the specification and interface description give"

# resets in operation: each is released through a two-stage reset synchronizer
# in every domain that it clears
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n"]
to = ["u_core_reset.*", "u_axi_reset.*", "u_core_reset_axi.*"]
modes = ["func", "bist"]
reason = "asserted at once and released through reset_sync in the core and AXI domains"

# in test mode the synchronizers are bypassed, so that the reset ports drive the
# functional flip-flops directly in scan; in the tap mode test mode may change
[[crossing]]
scheme = "other"
from = ["core_rst_n", "axi_rst_n"]
modes = ["shift", "capture", "tap"]
reason = "test mode bypasses the reset synchronizers; with test mode on, the tester changes a reset only while the clocks are stopped, one shift period from the edges on either side (scan test description, Test-mode entry)"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "the TAP controller and its registers are cleared asynchronously as IEEE 1149.1 defines, and trst_n rises only while tck is held, from one tck period before to one after (integration notes, Clocks and resets; specification, Resets)"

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
